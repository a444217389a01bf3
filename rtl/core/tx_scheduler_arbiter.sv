module tx_scheduler_arbiter #(
  parameter int CONNECTIONS = 32
) (
  input  logic clk,
  input  logic rst,

  // one request bit written at a time
  input  logic write_valid,
  input  logic [$clog2(CONNECTIONS)-1:0] write_index,
  input  logic write_bit,

  input  logic take,
  output logic winner_valid,
  output logic [$clog2(CONNECTIONS)-1:0] winner
);

  localparam int GROUP = 8;
  localparam int GROUPS = CONNECTIONS / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int INDEX_BITS = $clog2(CONNECTIONS);

  if (CONNECTIONS % GROUP != 0 || GROUPS < 2) begin : size_check
    $error("connections must be a multiple of 8, at least 16");
  end

  function automatic logic [GROUP-1:0] after_member(input logic [2:0] member);
    for (int i = 0; i < GROUP; i++)
      after_member[i] = 3'(i) > member;
  endfunction

  function automatic logic [GROUPS-1:0] after_group(input logic [GROUP_BITS-1:0] group);
    for (int i = 0; i < GROUPS; i++)
      after_group[i] = GROUP_BITS'(i) > group;
  endfunction

  logic [GROUP_BITS-1:0] last_group;
  logic [2:0] last_member;
  logic [1:0] settle;

  // request bits in LUT RAM, a row of eight a group, with a live bit a
  // group in flip-flops. rows hold garbage after reset until the record
  // sweep has written every connection, and the live bits are cleared by
  // reset, so nothing is offered from a row that has not been written.
  logic [GROUP-1:0] rows [GROUPS];
  logic [GROUPS-1:0] group_live;
  logic [GROUP-1:0] row_written;

  always_comb begin
    row_written = rows[write_index[INDEX_BITS-1:3]];
    row_written[write_index[2:0]] = write_bit;
  end

  always_ff @(posedge clk) begin
    if (write_valid)
      rows[write_index[INDEX_BITS-1:3]] <= row_written;
    if (rst)
      group_live <= '0;
    else if (write_valid)
      group_live[write_index[INDEX_BITS-1:3]] <= |row_written;
  end

  // stage 1: group summaries and the rest of the last group
  logic [GROUPS-1:0] group_any;
  logic last_rest;

  always_ff @(posedge clk) begin
    group_any <= group_live;
    last_rest <= group_live[last_group] && |(rows[last_group] & after_member(last_member));
  end

  // stage 2: group, searched from the one after the last winner
  logic [GROUPS-1:0] later;
  logic [GROUP_BITS-1:0] later_first;
  logic [GROUP_BITS-1:0] any_first;
  logic [GROUP_BITS-1:0] chosen_group;
  logic chosen_masked;
  logic chosen_valid;

  assign later = group_any & after_group(last_group);

  always_comb begin
    later_first = '0;
    any_first = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (later[g])
        later_first = GROUP_BITS'(g);
      if (group_any[g])
        any_first = GROUP_BITS'(g);
    end
  end

  always_ff @(posedge clk) begin
    chosen_masked <= last_rest;
    if (last_rest)
      chosen_group <= last_group;
    else if (|later)
      chosen_group <= later_first;
    else
      chosen_group <= any_first;
    chosen_valid <= last_rest || |group_any;
  end

  // stage 3: member within the group
  logic [GROUP-1:0] members;
  logic [2:0] member_first;

  always_comb begin
    members = rows[chosen_group] & (chosen_masked ? after_member(last_member) : {GROUP{1'b1}});
    member_first = '0;
    for (int i = GROUP - 1; i >= 0; i--)
      if (members[i])
        member_first = 3'(i);
  end

  logic found;

  always_ff @(posedge clk) begin
    found <= chosen_valid && |members;
    winner <= {chosen_group, member_first};
  end

  // a winner is offered only once the stages have seen the last take
  assign winner_valid = found && settle == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_group <= GROUP_BITS'(GROUPS - 1);
      last_member <= 3'd7;
      settle <= 2'd3;
    end else if (take) begin
      last_group <= winner[INDEX_BITS-1:3];
      last_member <= winner[2:0];
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

endmodule
