module bet_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  // the raw reset is sampled as data, so assertion and release both take two
  // edges of clk and every register behind it sees a synchronous reset
  reg stage1;
  reg stage2;
  wire functional;

  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // test bypass from kit cells, so synthesis cannot merge the raw reset into
  // the logic that the synchronized reset feeds
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
