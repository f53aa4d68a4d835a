// Port-level faults around the real top, to show that the testbench rejects each of them
module tpg_top (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [207:0] sample_data,
  input  logic         sample_strobe,
  input  logic         bcr,
  output logic [31:0]  trigger_data,
  output logic         trigger_valid,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  int          fault;
  logic [31:0] data;
  logic        valid;
  logic        valid_late = 1'b0;
  logic        strobe_late = 1'b0;
  logic        out;
  logic        out_late = 1'b0;
  logic [207:0] samples;

  initial begin
    if (!$value$plusargs("fault=%d", fault))
      fault = 0;
  end

  always @(posedge core_clk) begin
    valid_late <= valid;
    strobe_late <= sample_strobe;
  end

  always @(posedge ring_clk)
    out_late <= out;

  // 6: bit 0 of channel 3 stuck at 1
  always_comb begin
    samples = sample_data;
    if (fault == 6)
      samples[39] = 1'b1;
  end

  // 8: bcr lost; 9: strobe one cycle late
  tpg_top_real u_top (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .sample_data   (samples),
    .sample_strobe (fault == 9 ? strobe_late : sample_strobe),
    .bcr           (fault == 8 ? 1'b0 : bcr),
    .trigger_data  (data),
    .trigger_valid (valid),
    .ring_in       (ring_in),
    .ring_out      (out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 1: valid one cycle late; 2: bit 23 stuck at 0; 3: bit 28 stuck at 0; 5: ring one cycle slow;
  // 7: bit 0 stuck at 1
  always_comb begin
    trigger_data = data;
    trigger_valid = fault == 1 ? valid_late : valid;
    ring_out = fault == 5 ? out_late : out;
    if (fault == 2)
      trigger_data[23] = 1'b0;
    if (fault == 3)
      trigger_data[28] = 1'b0;
    if (fault == 7)
      trigger_data[0] = 1'b1;
  end

endmodule
