// Clock of the proof: one solver step is half a cycle, so clk reads 0 at even steps
module held_stages_proof_clock (
  output reg       clk,
  output           first,
  output [7:0]     cycle
);

  reg [7:0] step = 8'd0;

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    if (step != 8'hff) step <= step + 8'd1;
  end

  // Rising edges so far: steps 1 and 2 follow the first, steps 3 and 4 the second
  assign first = step == 8'd0;
  wire [8:0] half_cycles = {1'b0, step} + 9'd1;
  assign cycle = half_cycles[8:1];

endmodule
