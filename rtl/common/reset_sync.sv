module reset_sync #(
  parameter int STAGES = 2,
  // copies of the last stage, each driving one group of flops, so that no
  // single reset net spans the device; every copy switches on the same edge
  // as rst_out
  parameter int COPIES = 0
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out,
  output logic [(COPIES > 0 ? COPIES : 1)-1:0] rst_copy
);

  // asserted at once, released on the STAGES-th edge after rst_in falls
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;

  // keep here too, or synthesis folds the last stage into one of the copies
  (* keep *) always_ff @(posedge clk or posedge rst_in)
    if (rst_in)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst_out = chain[STAGES-1];

  if (COPIES > 0) begin : copies
    for (genvar i = 0; i < COPIES; i++) begin : copy
      // keep stops synthesis from merging the copies back into one flop
      (* keep *) logic last = 1'b1;

      (* keep *) always_ff @(posedge clk or posedge rst_in)
        if (rst_in)
          last <= 1'b1;
        else
          last <= chain[STAGES-2];

      assign rst_copy[i] = last;
    end
  end else begin : no_copies
    assign rst_copy = 1'b0;
  end

endmodule
