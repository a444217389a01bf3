module sdram_ctrl_engine #(
  parameter int INIT_CYCLES = 27000,
  parameter int INIT_REFRESHES = 8,
  parameter int REFRESH_INTERVAL = 1024,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_RC = 9,
  parameter int T_RRD = 2,
  parameter int T_WR = 2,
  parameter int T_RFC = 9,
  parameter int T_MRD = 2,
  parameter int READ_TO_WRITE = 5,
  parameter int READ_DELAY = 7,
  parameter int RETURN_DEPTH = 32
) (
  input  logic              clk,
  input  logic              rst,

  // 256 KiB rings instead of 1 MiB, a constant of the variant
  input  logic              small_rings,

  // retention write FIFO heads, {flags, data}
  input  logic [3:0][71:0]  write_data,
  input  logic [3:0]        write_valid,
  output logic [3:0]        write_ready,

  // read request FIFO head, {port, conn, address, words, length[2:0]}
  input  logic [43:0]       request_data,
  input  logic              request_valid,
  output logic              request_ready,

  // read return FIFO, {port, eof, count, data}
  output logic [70:0]       return_data,
  output logic              return_valid,
  input  logic              return_ready,
  input  logic [6:0]        return_consumed,

  output logic              init_done,

  // registered pin values
  output logic              cke,
  output logic              cs_n,
  output logic              ras_n,
  output logic              cas_n,
  output logic              we_n,
  output logic [1:0]        ba,
  output logic [12:0]       a,
  output logic [63:0]       dq_out,
  output logic              dq_oe,
  output logic [7:0]        dqm,
  input  logic [63:0]       dq_in
);

  // command encodings {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;
  localparam logic [3:0] CMD_MODE = 4'b0000;

  // CAS latency 3, burst length 1, sequential
  localparam logic [12:0] MODE_VALUE = 13'h030;

  // Bits 21 to 15 of a word address hold the local index and offset bits 19
  // and 18 with 1 MiB rings, and the whole local index with 256 KiB rings.
  function automatic logic [23:0] word_address(input logic small_ring, input logic [8:0] conn,
                                               input logic [19:0] address);
    return {conn[8:7], small_ring ? {conn[6:0], address[17:3]} : {conn[4:0], address[19:3]}};
  endfunction

  function automatic logic [23:0] next_word(input logic small_ring, input logic [23:0] word);
    logic [15:0] low;
    low = {1'b0, word[14:0]} + 1'b1;
    return {word[23:17], small_ring ? word[16:15] : word[16:15] + low[15], low[14:0]};
  endfunction

  function automatic logic [23:0] previous_word(input logic small_ring, input logic [23:0] word);
    logic [15:0] low;
    low = {1'b0, word[14:0]} - 1'b1;
    return {word[23:17], small_ring ? word[16:15] : word[16:15] - low[15], low[14:0]};
  endfunction

  // one byte funnel serves both directions, in three stages of 2:1
  // multiplexers, each stage only as wide as the stages after it need
  function automatic logic [63:0] funnel(input logic [63:0] upper, input logic [63:0] lower,
                                         input logic [2:0] bytes);
    logic [127:0] word;
    logic [87:0] step4;
    logic [71:0] step2;
    word = {upper, lower};
    step4 = bytes[2] ? word[119:32] : word[87:0];
    step2 = bytes[1] ? step4[87:16] : step4[71:0];
    return bytes[0] ? step2[71:8] : step2[63:0];
  endfunction

  // main state
  typedef enum logic [2:0] {
    S_INIT_WAIT, S_INIT_PRECHARGE, S_INIT_REFRESH, S_INIT_MODE, S_IDLE, S_JOB, S_REFRESH
  } state_t;

  typedef enum logic [2:0] {
    P_CHECK, P_PRECHARGE, P_ACTIVATE, P_RCD, P_STREAM
  } phase_t;

  typedef enum logic [1:0] {
    R_PRECHARGE, R_WAIT_RP, R_REFRESH, R_WAIT_RFC
  } refresh_step_t;

  state_t state;
  phase_t phase;
  refresh_step_t refresh_step;
  logic streaming;
  logic job_write;
  logic [1:0] job_source;
  logic [1:0] source_pointer;
  logic [15:0] init_count;
  logic init_zero;
  logic [3:0] wait_count;
  logic wait_zero;
  logic [3:0] init_refreshes;

  // refresh timer, with the owed count's zero test registered
  logic [$clog2(REFRESH_INTERVAL)-1:0] refresh_timer;
  logic [3:0] refresh_owed;
  logic refresh_pending;
  logic refresh_issue;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refresh_timer <= '0;
      refresh_owed <= '0;
      refresh_pending <= 1'b0;
    end else if (init_done) begin
      refresh_timer <= refresh_timer + 1'b1;
      if ((&refresh_timer) && !refresh_issue && refresh_owed != 4'hf) begin
        refresh_owed <= refresh_owed + 1'b1;
        refresh_pending <= 1'b1;
      end else if (!(&refresh_timer) && refresh_issue) begin
        refresh_owed <= refresh_owed - 1'b1;
        refresh_pending <= refresh_owed != 4'd1;
      end
    end

  // bank history; every timing flag is registered from the next age
  logic [3:0] bank_open;
  logic [3:0][12:0] bank_row;
  logic [3:0][3:0] act_age;
  logic [3:0][1:0] write_age;
  logic [2:0] act_any_age;
  logic [2:0] read_age;
  logic [3:0][3:0] act_age_next;
  logic [3:0][1:0] write_age_next;
  logic [2:0] act_any_age_next;
  logic [2:0] read_age_next;
  logic [3:0] precharge_ok;
  logic [3:0] precharge_soon;
  logic [3:0] activate_soon;
  logic activate_any_soon;
  logic write_turn_ok;
  logic precharge_go;
  logic activate_go;

  // write front queue, a head and one spare entry in flops
  typedef struct packed {
    logic [23:0] word;
    logic row_start;
  } front_t;

  typedef struct packed {
    logic [23:0] word;
    logic [63:0] data;
    logic [7:0] enable;
    logic row_start;
  } entry_t;

  front_t head;
  front_t spare;
  entry_t queue_in;
  front_t queue_front;

  assign queue_front.word = queue_in.word;
  assign queue_front.row_start = queue_in.row_start;

  logic [1:0][63:0] slot_data;
  logic [1:0][7:0] slot_enable;
  logic slot_write;
  logic slot_read;
  logic head_valid;
  logic spare_valid;
  logic queue_push;
  logic queue_pop;

  // write realigner
  logic [7:0] held_keep;
  logic [2:0] write_offset;
  logic [23:0] write_word;
  logic write_first;
  logic write_flush;
  logic write_done;
  logic write_fetch;
  logic fetch_done;
  logic stage_valid;
  logic stage_take;
  logic stage_eof;
  logic stage_spill;
  logic [7:0] stage_keep;
  logic [7:0] source_keep;
  logic [63:0] stage_payload;
  logic take_write;
  logic take_next;
  logic write_end;
  logic [71:0] source_data;
  logic [63:0] source_payload;
  logic source_eof;
  logic [3:0] source_count;
  logic [28:0] source_header;

  logic [1:0] job_source_next;
  logic funnel_read;
  logic funnel_read_next;

  assign source_data = write_data[job_source];
  assign source_payload = source_data[63:0];
  assign source_count = source_data[67:64];
  assign source_eof = source_data[70];
  assign source_header = source_data[28:0];
  always_comb
    case (source_count)
      4'd1: source_keep = 8'h01;
      4'd2: source_keep = 8'h03;
      4'd3: source_keep = 8'h07;
      4'd4: source_keep = 8'h0f;
      4'd5: source_keep = 8'h1f;
      4'd6: source_keep = 8'h3f;
      4'd7: source_keep = 8'h7f;
      default: source_keep = 8'hff;
    endcase

  // read generator
  logic [23:0] read_word;
  logic [9:0] read_left;
  logic read_final;
  logic read_first;
  logic read_active;
  logic read_row_start;
  logic read_shifted;
  logic read_refetch;
  logic [6:0] read_issued;
  logic [6:0] read_released;
  logic credit_ok;
  logic reads_drained;

  // the entry at the head of the current job
  logic front_valid;
  logic [23:0] front_word;
  logic front_row_start;
  logic front_checked;
  logic check_early;
  logic check_ready;
  logic check_hit;
  logic check_open;
  logic [3:0] match_held;
  logic [1:0] check_bank;
  logic [1:0] front_bank;
  logic [12:0] front_row;

  // every bank's open row is compared with the front, and the bank picks
  // one result afterwards
  logic [3:0] row_match;

  always_comb
    for (int b = 0; b < 4; b++)
      row_match[b] = bank_row[b] == front_row;

  assign front_valid = job_write ? head_valid : read_active;
  assign front_word = job_write ? head.word : read_word;
  assign front_row_start = job_write ? head.row_start : read_row_start;
  assign front_bank = front_word[10:9];
  assign front_row = front_word[23:11];

  // read descriptors for the return realigner
  typedef struct packed {
    logic [1:0] port;
    logic [2:0] offset;
    logic [2:0] step;
    logic [2:0] last_bytes;
    logic extra;
  } descriptor_t;

  logic [$bits(descriptor_t)-1:0] descriptors [4];
  logic [2:0] descriptor_write;
  logic [2:0] descriptor_read;
  logic descriptor_space;
  logic descriptor_push;
  logic descriptor_pop;
  descriptor_t descriptor_in;
  descriptor_t descriptor_head;

  assign descriptor_space = (descriptor_write - descriptor_read) != 3'd4;
  assign descriptor_head = descriptor_t'(descriptors[descriptor_read[1:0]]);

  // decision
  logic [3:0] command;
  logic [1:0] command_bank;
  logic [12:0] command_address;
  logic issue_read;
  logic issue_write;
  logic issue_activate;
  logic issue_precharge;
  logic precharge_all;
  logic start_read;
  logic job_end;
  logic give_way;
  logic stream_open;

  // The round-robin choice is registered into job_source while no write
  // job runs, so the one multiplexer after it serves both the header and
  // the data. A FIFO head only goes away when the engine takes it, so a
  // choice one cycle old is checked against the head's valid alone.
  logic [1:0] chosen_source;
  logic chosen_valid;
  logic source_held;
  logic next_source_valid;

  always_comb begin
    chosen_source = source_pointer;
    chosen_valid = 1'b0;
    for (int i = 3; i >= 0; i--)
      if (write_valid[2'(source_pointer + 2'(i))]) begin
        chosen_source = 2'(source_pointer + 2'(i));
        chosen_valid = 1'b1;
      end
  end

  assign next_source_valid = source_held && write_valid[job_source];

  logic [43:0] request_fields;
  logic [1:0] request_port;
  logic [8:0] request_conn;
  logic [19:0] request_address;
  logic [9:0] request_words;
  logic [2:0] request_length;

  assign request_fields = request_data;
  assign {request_port, request_conn, request_address, request_words, request_length} = request_fields;

  logic [2:0] request_last;

  assign request_last = request_length - 3'd1;

  // Column commands take only registered flags, so the stream decision is
  // a few levels deep. The bank and address pins follow the phase alone and
  // do not wait for the decision, because a NOP ignores them.
  assign stream_open = streaming && !refresh_pending && (front_checked || !front_row_start);
  assign issue_write = stream_open && job_write && head_valid && write_turn_ok;
  assign issue_read = stream_open && !job_write && read_active && credit_ok;

  always_comb begin
    command = CMD_NOP;
    issue_activate = 1'b0;
    issue_precharge = 1'b0;
    precharge_all = 1'b0;
    refresh_issue = 1'b0;
    job_end = 1'b0;
    give_way = 1'b0;
    write_end = 1'b0;

    case (state)
      S_INIT_PRECHARGE:
        if (wait_zero)
          command = CMD_PRECHARGE;
      S_INIT_REFRESH:
        if (wait_zero)
          command = CMD_REFRESH;
      S_INIT_MODE:
        if (wait_zero)
          command = CMD_MODE;
      S_REFRESH:
        case (refresh_step)
          R_PRECHARGE:
            if (&precharge_ok) begin
              command = CMD_PRECHARGE;
              precharge_all = 1'b1;
            end
          R_REFRESH:
            if (wait_zero) begin
              command = CMD_REFRESH;
              refresh_issue = 1'b1;
            end
          default: ;
        endcase
      S_JOB:
        case (phase)
          P_CHECK:
            if (!refresh_pending && !(check_ready && front_valid) && !front_valid && job_write && write_done)
              write_end = 1'b1;
          P_PRECHARGE:
            if (precharge_go) begin
              command = CMD_PRECHARGE;
              issue_precharge = 1'b1;
            end
          P_ACTIVATE:
            if (activate_go) begin
              command = CMD_ACTIVE;
              issue_activate = 1'b1;
            end
          P_STREAM:
            if (!front_valid && (job_write ? write_done : 1'b1)) begin
              job_end = 1'b1;
              write_end = job_write && !refresh_pending;
            end else if (!refresh_pending && !job_write && front_valid
                         && !(front_row_start && !front_checked) && !credit_ok
                         && source_held)
              give_way = 1'b1;
          default: ;
        endcase
      default: ;
    endcase

    if (issue_write)
      command = CMD_WRITE;
    if (issue_read)
      command = CMD_READ;
  end

  always_comb begin
    command_bank = front_bank;
    command_address = {4'b0000, front_word[8:0]};
    case (state)
      S_INIT_PRECHARGE, S_REFRESH:
        command_address = 13'h0400;
      S_INIT_MODE: begin
        command_bank = 2'b00;
        command_address = MODE_VALUE;
      end
      default:
        if (phase == P_ACTIVATE)
          command_address = front_row;
    endcase
  end

  // A write is taken one cycle after the idle engine saw it, so the take is
  // a flop. The choice stays put meanwhile, and its head cannot go away
  // before it is taken. A refresh that falls due in that cycle runs first
  // and the job follows it. A write waits for read data in flight, because
  // it shares the funnel.
  assign take_next = state == S_IDLE && wait_zero && !refresh_pending && source_held && reads_drained
                  && next_source_valid && !take_write;
  assign job_source_next = take_next || take_write || job_write && !write_end ? job_source : chosen_source;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      take_write <= 1'b0;
    else
      take_write <= take_next;

  // state machine
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= S_INIT_WAIT;
      phase <= P_CHECK;
      refresh_step <= R_PRECHARGE;
      streaming <= 1'b0;
      init_count <= 16'(INIT_CYCLES);
      init_zero <= 16'(INIT_CYCLES) == 16'd0;
      wait_count <= '0;
      wait_zero <= 1'b1;
      init_refreshes <= '0;
      init_done <= 1'b0;
      job_write <= 1'b0;
      job_source <= '0;
      funnel_read <= 1'b0;
      source_held <= 1'b0;
      source_pointer <= '0;
      front_checked <= 1'b0;
      check_early <= 1'b0;
      check_ready <= 1'b0;
      check_hit <= 1'b0;
      check_open <= 1'b0;
      match_held <= '0;
      check_bank <= '0;
    end else begin
      if (!init_zero) begin
        init_count <= init_count - 1'b1;
        init_zero <= init_count == 16'd1;
      end
      if (!wait_zero) begin
        wait_count <= wait_count - 1'b1;
        wait_zero <= wait_count == 4'd1;
      end

      // Row compare in two stages, the compares of every bank and then the
      // bank select. The front and the open rows stay as they are while the
      // engine is in P_CHECK, so a front seen valid in two cycles running
      // has its result ready in the third.
      match_held <= row_match;
      check_bank <= front_bank;
      check_early <= state == S_JOB && phase == P_CHECK && front_valid;
      check_ready <= check_early && state == S_JOB && phase == P_CHECK && front_valid;
      check_hit <= bank_open[check_bank] && match_held[check_bank];
      check_open <= bank_open[check_bank];

      if (job_write ? queue_pop : issue_read)
        front_checked <= 1'b0;

      job_source <= job_source_next;
      funnel_read <= funnel_read_next;
      if (take_write)
        source_held <= 1'b0;
      else if (!take_next && (!job_write || write_end))
        source_held <= chosen_valid;

      case (state)
        S_INIT_WAIT:
          if (init_zero)
            state <= S_INIT_PRECHARGE;
        S_INIT_PRECHARGE:
          if (wait_zero) begin
            wait_count <= 4'(T_RP - 1);
            wait_zero <= T_RP == 1;
            state <= S_INIT_REFRESH;
          end
        S_INIT_REFRESH:
          if (wait_zero) begin
            wait_count <= 4'(T_RFC - 1);
            wait_zero <= T_RFC == 1;
            init_refreshes <= init_refreshes + 1'b1;
            if (init_refreshes == 4'(INIT_REFRESHES - 1))
              state <= S_INIT_MODE;
          end
        S_INIT_MODE:
          if (wait_zero) begin
            wait_count <= 4'(T_MRD - 1);
            wait_zero <= T_MRD == 1;
            state <= S_IDLE;
            init_done <= 1'b1;
          end
        S_IDLE: begin
          if (take_write) begin
            job_write <= 1'b1;
            source_pointer <= job_source + 1'b1;
          end
          if (wait_zero) begin
            if (refresh_pending) begin
              state <= S_REFRESH;
              refresh_step <= R_PRECHARGE;
            end else if (take_write) begin
              state <= S_JOB;
              phase <= P_CHECK;
            end else if (!source_held && (start_read || read_active && credit_ok)) begin
              state <= S_JOB;
              phase <= P_CHECK;
              job_write <= 1'b0;
            end
          end
        end
        S_REFRESH:
          case (refresh_step)
            R_PRECHARGE:
              if (&precharge_ok) begin
                wait_count <= 4'(T_RP - 1);
                wait_zero <= T_RP == 1;
                refresh_step <= R_WAIT_RP;
              end
            R_WAIT_RP:
              if (wait_zero)
                refresh_step <= R_REFRESH;
            R_REFRESH:
              if (wait_zero) begin
                wait_count <= 4'(T_RFC - 1);
                wait_zero <= T_RFC == 1;
                refresh_step <= R_WAIT_RFC;
              end
            default:
              if (wait_zero) begin
                if (refresh_pending)
                  refresh_step <= R_PRECHARGE;
                else begin
                  if (job_write || read_active)
                    state <= S_JOB;
                  else
                    state <= S_IDLE;
                  phase <= P_CHECK;
                  front_checked <= 1'b0;
                end
              end
          endcase
        S_JOB:
          case (phase)
            P_CHECK:
              if (refresh_pending) begin
                state <= S_REFRESH;
                refresh_step <= R_PRECHARGE;
              end else if (check_ready && front_valid) begin
                if (check_hit) begin
                  phase <= P_STREAM;
                  streaming <= 1'b1;
                  front_checked <= 1'b1;
                end else if (check_open)
                  phase <= P_PRECHARGE;
                else
                  phase <= P_ACTIVATE;
              end else if (!front_valid && !job_write) begin
                state <= S_IDLE;
              end else if (write_end) begin
                state <= S_IDLE;
                job_write <= 1'b0;
              end
            P_PRECHARGE:
              if (issue_precharge) begin
                wait_count <= 4'(T_RP - 1);
                wait_zero <= T_RP == 1;
                phase <= P_ACTIVATE;
              end
            P_ACTIVATE:
              if (issue_activate) begin
                wait_count <= 4'(T_RCD - 2);
                wait_zero <= T_RCD == 2;
                phase <= P_RCD;
              end
            P_RCD:
              if (wait_zero) begin
                phase <= P_STREAM;
                streaming <= 1'b1;
                front_checked <= 1'b1;
              end
            default:
              if (refresh_pending) begin
                state <= S_REFRESH;
                refresh_step <= R_PRECHARGE;
                streaming <= 1'b0;
              end else if (front_valid && front_row_start && !front_checked) begin
                phase <= P_CHECK;
                streaming <= 1'b0;
              end else if (give_way) begin
                // a stalled return consumer must not hold up retention writes
                state <= S_IDLE;
                phase <= P_CHECK;
                streaming <= 1'b0;
              end else if (job_end) begin
                state <= S_IDLE;
                phase <= P_CHECK;
                streaming <= 1'b0;
                job_write <= 1'b0;
              end
          endcase
        default: ;
      endcase
    end

  // bank history
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      act_age_next[b] = act_age[b] + 4'(act_age[b] != 4'hf);
      write_age_next[b] = write_age[b] + 2'(write_age[b] != 2'h3);
    end
    act_any_age_next = act_any_age + 3'(act_any_age != 3'h7);
    read_age_next = read_age + 3'(read_age != 3'h7);
    if (issue_activate) begin
      act_age_next[front_bank] = 4'd1;
      act_any_age_next = 3'd1;
    end
    if (issue_write)
      write_age_next[front_bank] = 2'd1;
    if (issue_read)
      read_age_next = 3'd1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bank_open <= '0;
      bank_row <= '0;
      act_age <= '1;
      write_age <= '1;
      act_any_age <= '1;
      read_age <= '1;
      precharge_ok <= '1;
      precharge_soon <= '1;
      activate_soon <= '1;
      activate_any_soon <= 1'b1;
      write_turn_ok <= 1'b1;
      precharge_go <= 1'b0;
      activate_go <= 1'b0;
    end else begin
      act_age <= act_age_next;
      write_age <= write_age_next;
      act_any_age <= act_any_age_next;
      read_age <= read_age_next;
      for (int b = 0; b < 4; b++) begin
        precharge_ok[b] <= act_age_next[b] >= 4'(T_RAS) && write_age_next[b] >= 2'(T_WR);
        precharge_soon[b] <= act_age_next[b] >= 4'(T_RAS - 1) && write_age_next[b] >= 2'(T_WR - 1);
        activate_soon[b] <= act_age_next[b] >= 4'(T_RC - 1);
      end
      activate_any_soon <= act_any_age_next >= 3'(T_RRD - 1);
      write_turn_ok <= read_age_next >= 3'(READ_TO_WRITE);

      // PRECHARGE and ACTIVATE go one cycle after their rules are seen to
      // hold in the next cycle, so the issue is a flop. Nothing else is
      // issued in those phases, so the rules still hold when the command
      // goes. The cost is one cycle on entering either phase.
      precharge_go <= state == S_JOB && phase == P_PRECHARGE && !issue_precharge
                   && precharge_soon[front_bank];
      activate_go <= state == S_JOB && phase == P_ACTIVATE && !issue_activate
                  && (wait_zero || wait_count == 4'd1) && activate_soon[front_bank] && activate_any_soon;

      if (issue_activate) begin
        bank_open[front_bank] <= 1'b1;
        bank_row[front_bank] <= front_row;
      end
      if (issue_precharge)
        bank_open[front_bank] <= 1'b0;
      if (precharge_all || state == S_INIT_PRECHARGE)
        bank_open <= '0;
    end

  // pins
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cke <= 1'b0;
      {cs_n, ras_n, cas_n, we_n} <= 4'b1111;
      ba <= '0;
      a <= '0;
      dq_out <= '0;
      dq_oe <= 1'b0;
      dqm <= '1;
    end else begin
      cke <= 1'b1;
      {cs_n, ras_n, cas_n, we_n} <= command;
      ba <= command_bank;
      a <= command_address;
      dq_out <= slot_data[slot_read];
      dq_oe <= issue_write;
      dqm <= issue_write ? ~slot_enable[slot_read] : 8'h00;
    end

  // shared funnel; writes and reads never use it in the same cycle, because
  // a write job starts only after the last read word has left
  logic arrive;
  logic arrive_first;
  logic arrive_last;
  logic read_flush;
  logic [63:8] held;
  logic [2:0] funnel_step;
  logic [63:0] funnel_upper;
  logic [63:0] funnel_out;

  // The output starts funnel_step + 1 bytes into {upper, held}, so a step of
  // 7 passes the upper word through and byte 0 of the held word is never
  // used. Bytes above the last valid byte of a flush word are masked, so
  // the upper word is not cleared for it.
  assign funnel_upper = funnel_read ? dq_in : stage_payload;
  assign funnel_out = funnel({8'h00, funnel_upper[63:8]}, {funnel_upper[7:0], held[63:8]}, funnel_step);

  always_ff @(posedge clk)
    if (stage_take || arrive)
      held <= funnel_upper[63:8];

  // write front queue
  assign queue_pop = issue_write;
  // A stage register sits between the FIFO heads and the funnel, and its
  // word moves on whenever the spare entry is free.
  assign stage_take = job_write && stage_valid && !spare_valid;
  assign write_fetch = job_write && !fetch_done && (!stage_valid || stage_take) && write_valid[job_source];
  assign queue_push = stage_take || job_write && write_flush && !spare_valid;

  always_ff @(posedge clk)
    if (write_fetch) begin
      stage_payload <= source_payload;
      stage_eof <= source_eof;
    end

  // the last word's bytes run into one more SDRAM word
  assign stage_spill = |((16'(stage_keep) << write_offset) >> 8);

  always_ff @(posedge clk)
    if (write_fetch)
      stage_keep <= source_keep;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_valid <= 1'b0;
      fetch_done <= 1'b1;
    end else begin
      if (write_fetch)
        stage_valid <= 1'b1;
      else if (stage_take)
        stage_valid <= 1'b0;
      if (take_write)
        fetch_done <= 1'b0;
      else if (write_fetch && source_eof)
        fetch_done <= 1'b1;
    end

  // A FIFO ignores its ready while it has no head, so the ready leaves out
  // the head's valid and stays two levels from the flops.
  logic fetch_open;

  assign fetch_open = job_write && !fetch_done && (!stage_valid || !spare_valid);

  always_comb
    for (int p = 0; p < 4; p++)
      write_ready[p] = job_source == 2'(p) && (take_write || fetch_open);


  logic [7:0] keep_upper;

  assign keep_upper = write_flush ? 8'd0 : stage_keep;

  always_comb begin
    queue_in.word = write_word;
    queue_in.data = funnel_out;
    queue_in.enable = 8'(({keep_upper, held_keep} << write_offset) >> 8);
    queue_in.row_start = write_first || write_word[8:0] == 9'd0;
  end

  // the spare loads on every push and the head takes the spare or the new
  // entry whenever it is empty or popped
  always_ff @(posedge clk) begin
    if (queue_push)
      spare <= queue_front;
    if (queue_pop || !head_valid)
      head <= spare_valid ? spare : queue_front;
  end

  // The data and byte enables of the two entries sit in two slots taken in
  // turn, so the funnel output is loaded without the head's multiplexer,
  // which is placed after the slots on the way to the pins.

  always_ff @(posedge clk)
    if (queue_push) begin
      slot_data[slot_write] <= queue_in.data;
      slot_enable[slot_write] <= queue_in.enable;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
    end else begin
      if (queue_push)
        slot_write <= !slot_write;
      if (queue_pop)
        slot_read <= !slot_read;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (queue_pop || !head_valid)
        head_valid <= spare_valid || queue_push;
      if (spare_valid)
        spare_valid <= !queue_pop;
      else
        spare_valid <= queue_push && head_valid && !queue_pop;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_keep <= '0;
      write_offset <= '0;
      write_word <= '0;
      write_first <= 1'b0;
      write_flush <= 1'b0;
      write_done <= 1'b1;
    end else begin
      if (take_write) begin
        write_word <= word_address(small_rings, source_header[28:20], source_header[19:0]);
        write_offset <= source_header[2:0];
        held_keep <= '0;
        write_first <= 1'b1;
        write_flush <= 1'b0;
        write_done <= 1'b0;
      end
      if (queue_push) begin
        write_word <= next_word(small_rings, write_word);
        write_first <= 1'b0;
      end
      if (stage_take) begin
        held_keep <= stage_keep;
        if (stage_eof) begin
          if (stage_spill)
            write_flush <= 1'b1;
          else
            write_done <= 1'b1;
        end
      end else if (queue_push) begin
        write_flush <= 1'b0;
        write_done <= 1'b1;
      end
    end

  // read generator
  // A new read is accepted one cycle after the idle engine saw it. A
  // request head stays until taken and nothing else leaves the idle state
  // under the same conditions, so the acceptance is a flop.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      start_read <= 1'b0;
    else
      start_read <= state == S_IDLE && wait_zero && !refresh_pending && !source_held && !read_active
                 && request_valid && descriptor_space && !start_read;

  assign request_ready = start_read;
  assign descriptor_push = request_ready;

  always_comb begin
    descriptor_in.port = request_port;
    descriptor_in.offset = request_address[2:0];
    descriptor_in.step = request_address[2:0] - 3'd1;
    descriptor_in.last_bytes = request_length;
    // one word more than the answer when the offset and the bytes of the
    // last word run past eight
    descriptor_in.extra = {1'b0, request_address[2:0]} + {1'b0, request_last} >= 4'd8;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_word <= '0;
      read_left <= '0;
      read_final <= 1'b0;
      read_first <= 1'b0;
      read_active <= 1'b0;
      read_row_start <= 1'b0;
      read_shifted <= 1'b0;
      read_refetch <= 1'b0;
    end else if (request_ready) begin
      read_word <= word_address(small_rings, request_conn, request_address);
      read_left <= request_words;
      read_final <= request_words == 10'd1;
      read_first <= 1'b1;
      read_active <= 1'b1;
      read_row_start <= 1'b1;
      read_shifted <= request_address[2:0] != 3'd0;
      read_refetch <= 1'b0;
    end else if (give_way && read_shifted && !read_first) begin
      // The write job that follows reuses the held word of the funnel, so an
      // unaligned read goes on by reading its last word again. That word is
      // only held, never returned, and takes no credit.
      read_word <= previous_word(small_rings, read_word);
      read_first <= 1'b1;
      read_row_start <= 1'b1;
      read_refetch <= 1'b1;
    end else if (issue_read) begin
      read_word <= next_word(small_rings, read_word);
      if (!read_refetch) begin
        read_left <= read_left - 1'b1;
        read_final <= read_left == 10'd2;
        read_active <= !read_final;
      end
      read_first <= 1'b0;
      read_refetch <= 1'b0;
      read_row_start <= &read_word[8:0];
    end

  // return credits; a job that reads one word more than it returns gives
  // that word back when it ends
  logic [6:0] return_bound;

  assign return_bound = read_issued - read_released - return_consumed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_issued <= '0;
      credit_ok <= 1'b0;
    end else begin
      if (issue_read && !read_refetch)
        read_issued <= read_issued + 1'b1;
      credit_ok <= return_bound + 7'd2 <= 7'(RETURN_DEPTH);
    end

  // return realigner
  logic [READ_DELAY:0] pipe_valid;
  logic [READ_DELAY:0] pipe_first;
  logic [READ_DELAY:0] pipe_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_last <= '0;
      reads_drained <= 1'b1;
    end else begin
      pipe_valid <= {pipe_valid[READ_DELAY-1:0], issue_read};
      pipe_first <= {pipe_first[READ_DELAY-1:0], issue_read && read_first};
      pipe_last <= {pipe_last[READ_DELAY-1:0], issue_read && read_final && !read_refetch};
      reads_drained <= !issue_read && pipe_valid == '0;
    end

  // The descriptor of the oldest read sits in flops. Its last word is the
  // last arrival, unless an unaligned read still holds the bytes of one
  // more word, which leave in a flush cycle.
  descriptor_t current;
  logic current_valid;
  logic descriptor_load;
  logic emit;

  assign arrive = pipe_valid[READ_DELAY];
  assign arrive_first = pipe_first[READ_DELAY];
  assign arrive_last = pipe_last[READ_DELAY];

  logic read_flush_next;

  assign read_flush_next = arrive && arrive_last && current.offset != 3'd0 && !current.extra;
  assign funnel_read_next = pipe_valid[READ_DELAY-1] || read_flush_next;

  assign emit = read_flush || arrive && (current.offset == 3'd0 || !arrive_first);
  assign descriptor_pop = read_flush || arrive && arrive_last && (current.offset == 3'd0 || current.extra);
  assign descriptor_load = descriptor_write != descriptor_read && (!current_valid || descriptor_pop);

  always_ff @(posedge clk)
    if (descriptor_push)
      descriptors[descriptor_write[1:0]] <= descriptor_in;

  // the funnel step follows a write job's offset, or the oldest read
  logic [2:0] write_step;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      write_step <= 3'd7;
    else if (take_write)
      write_step <= ~source_header[2:0];

  assign funnel_step = job_write ? write_step : current.step;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      descriptor_write <= '0;
      descriptor_read <= '0;
      current <= '0;
      current_valid <= 1'b0;
      read_flush <= 1'b0;
      read_released <= '0;
      return_valid <= 1'b0;
      return_data <= '0;
    end else begin
      if (descriptor_push)
        descriptor_write <= descriptor_write + 1'b1;
      if (descriptor_load) begin
        current <= descriptor_head;
        current_valid <= 1'b1;
        descriptor_read <= descriptor_read + 1'b1;
      end else if (descriptor_pop)
        current_valid <= 1'b0;
      read_flush <= read_flush_next;
      if (descriptor_pop)
        read_released <= read_released + 7'(current.extra);
      return_valid <= emit;
      if (emit)
        return_data <= {current.port, descriptor_pop,
                        descriptor_pop && current.last_bytes != 3'd0 ? {1'b0, current.last_bytes} : 4'd8,
                        funnel_out};
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && return_valid && !return_ready)
      $error("sdram_ctrl_engine: read return FIFO overflow");

  always @(posedge clk)
    if (!rst && streaming != (state == S_JOB && phase == P_STREAM))
      $error("sdram_ctrl_engine: stream flag out of step with the phase");

  always @(posedge clk)
    if (!rst && job_write && (arrive || read_flush))
      $error("sdram_ctrl_engine: read data arrived during a write job");
`endif

endmodule
