// Models of the kit's clock gates, which Yosys does not build from their Liberty state tables

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
