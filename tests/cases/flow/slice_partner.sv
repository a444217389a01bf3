(* keep_hierarchy *)
module slice_partner_shell (
    input  logic       clk,
    input  logic [3:0] status,
    output logic       ready,
    output logic [3:0] held,
    output logic       parity
);
    assign ready = ^status;

    always_ff @(posedge clk) begin
        held <= status;
        parity <= ^(status & 4'b0111);
    end
endmodule

module slice_partner (
    input  logic       clk,
    input  logic [3:0] status,
    input  logic [7:0] data,
    output logic       ready_seen,
    output logic       parity,
    output logic [7:0] sum
);
    logic       ready;
    logic [3:0] held;

    slice_partner_shell shell (.clk(clk), .status(status), .ready(ready), .held(held), .parity(parity));

    // the only flip-flop on the shell's LUT output, so the packer puts it in that LUT's slice half
    always_ff @(posedge clk) begin
        ready_seen <= ready;
        sum <= sum + data + {4'd0, held};
    end
endmodule
