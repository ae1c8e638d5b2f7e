module sg13g2_dlhq_1 (
  input  logic D,
  input  logic GATE,
  output logic Q
);

  // a register that samples Q on the edge that opens the latch takes the value from before that edge
  always_latch begin
    if (GATE) begin
      Q <= D;
    end
  end

endmodule
