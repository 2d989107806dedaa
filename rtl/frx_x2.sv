module frx_x2 (
  // symbol input
  input  logic                  sym_clk,
  input  logic                  sym_rst_n,
  input  logic                  sym_valid,
  input  logic                  sym_sof,
  input  logic [39:0]           sym_iq,

  // llrs to the ldpc core
  output logic                  ldpc_llr_valid,
  input  logic                  ldpc_llr_ready,
  output logic                  ldpc_llr_sof,
  output logic                  ldpc_llr_eof,
  output logic [4:0]            ldpc_llr_modcod,
  output logic [119:0]          ldpc_llr_data,

  // hard bits from the ldpc core
  input  logic                  ldpc_hard_valid,
  output logic                  ldpc_hard_ready,
  input  logic                  ldpc_hard_sof,
  input  logic                  ldpc_hard_eof,
  input  logic [4:0]            ldpc_hard_modcod,
  input  logic [15:0]           ldpc_hard_data,

  // deframer
  output logic                  dfr_valid,
  input  logic                  dfr_ready,
  output logic                  dfr_sof,
  output logic                  dfr_eof,
  output logic                  dfr_pass,
  output logic [4:0]            dfr_modcod,
  output logic [15:0]           dfr_data,

  // register port
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  cfg_req,
  output logic                  cfg_ack,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,

  // sram bist
  input  logic                  bist_en,
  input  logic [2:0]            bist_sel,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic [63:0]           bist_din,
  input  logic [63:0]           bist_bm,
  output logic [63:0]           bist_dout,

  // scan
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  frx #(
    .LANES (2)
  ) u_frx (
    .sym_clk          (sym_clk),
    .sym_rst_n        (sym_rst_n),
    .sym_valid        (sym_valid),
    .sym_sof          (sym_sof),
    .sym_iq           (sym_iq),
    .ldpc_llr_valid   (ldpc_llr_valid),
    .ldpc_llr_ready   (ldpc_llr_ready),
    .ldpc_llr_sof     (ldpc_llr_sof),
    .ldpc_llr_eof     (ldpc_llr_eof),
    .ldpc_llr_modcod  (ldpc_llr_modcod),
    .ldpc_llr_data    (ldpc_llr_data),
    .ldpc_hard_valid  (ldpc_hard_valid),
    .ldpc_hard_ready  (ldpc_hard_ready),
    .ldpc_hard_sof    (ldpc_hard_sof),
    .ldpc_hard_eof    (ldpc_hard_eof),
    .ldpc_hard_modcod (ldpc_hard_modcod),
    .ldpc_hard_data   (ldpc_hard_data),
    .dfr_valid        (dfr_valid),
    .dfr_ready        (dfr_ready),
    .dfr_sof          (dfr_sof),
    .dfr_eof          (dfr_eof),
    .dfr_pass         (dfr_pass),
    .dfr_modcod       (dfr_modcod),
    .dfr_data         (dfr_data),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .bist_en          (bist_en),
    .bist_sel         (bist_sel),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_bm          (bist_bm),
    .bist_dout        (bist_dout),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
