// Delay-multiply-and-sum imaging engine with six gather lanes.

module daisy_dmas #(
  parameter int N_LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,

  input  logic [127:0] s_axis_sample_tdata,
  input  logic         s_axis_sample_tvalid,
  output logic         s_axis_sample_tready,

  input  logic [63:0]  s_axis_delay_tdata,
  input  logic         s_axis_delay_tvalid,
  output logic         s_axis_delay_tready,

  output logic [15:0]  m_axis_pixel_tdata,
  output logic [15:0]  m_axis_pixel_tuser,
  output logic         m_axis_pixel_tlast,
  output logic         m_axis_pixel_tvalid,
  input  logic         m_axis_pixel_tready,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // REGISTER FILE

  logic [12:0]  signal_count;
  logic [4:0]   shift;
  logic [9:0]   strip_tiles;
  logic [9:0]   frame_tiles;
  logic [127:0] coefficients;
  logic         frame_toggle;
  logic         done_toggle;
  logic [16:0]  saturated;
  logic         core_reset_n;

  dmas_regs u_regs (
    .s_axil_aclk   (s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .signal_count  (signal_count),
    .shift         (shift),
    .strip_tiles   (strip_tiles),
    .frame_tiles   (frame_tiles),
    .coefficients  (coefficients),
    .frame_toggle  (frame_toggle),
    .done_toggle   (done_toggle),
    .saturated     (saturated),
    .core_reset_n  (core_reset_n)
  );

  // CORE RESET

  logic core_rst_n;

  dmas_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (core_reset_n),
    .scan_mode (scan_mode),
    .scan_rst_n(rst_n),
    .rst_n_out (core_rst_n)
  );

  // ROOT CLOCK GATES

  logic fill_enable;
  logic lane_enable;
  logic accum_enable;
  logic out_enable;
  logic fill_clk;
  logic lane_clk;
  logic accum_clk;
  logic out_clk;

  dmas_clock_gate u_gate_fill (
    .clk        (clk),
    .enable     (fill_enable),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  dmas_clock_gate u_gate_lane (
    .clk        (clk),
    .enable     (lane_enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  dmas_clock_gate u_gate_accum (
    .clk        (clk),
    .enable     (accum_enable),
    .test_enable(scan_en),
    .gated_clk  (accum_clk)
  );

  dmas_clock_gate u_gate_out (
    .clk        (clk),
    .enable     (out_enable),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  // SEQUENCER

  logic                 frame_start;
  logic                 clamp;
  logic [1:0]           half_full;
  logic                 release_valid;
  logic                 release_half;
  logic                 word_strobe;
  logic                 half;
  logic [2:0]           slot;
  logic [12:0]          signal_base;
  logic [N_LANES*7-1:0] offsets;
  logic                 lanes_flushed;
  logic                 sum_valid;
  logic [6:0]           sum_pixel;
  logic [2:0]           sum_slot;
  logic                 sum_first_pass;
  logic                 sum_last_pass;
  logic [8:0]           sum_tile;
  logic                 sum_strip_start;
  logic [15:0]          drain_frontier;

  dmas_sequencer #(.N_LANES(N_LANES)) u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .signal_count       (signal_count),
    .strip_tiles        (strip_tiles),
    .frame_tiles        (frame_tiles),
    .frame_toggle       (frame_toggle),
    .done_toggle        (done_toggle),
    .frame_start        (frame_start),
    .clamp              (clamp),
    .saturated          (saturated),
    .half_full          (half_full),
    .release_valid      (release_valid),
    .release_half       (release_half),
    .s_axis_delay_tdata (s_axis_delay_tdata),
    .s_axis_delay_tvalid(s_axis_delay_tvalid),
    .s_axis_delay_tready(s_axis_delay_tready),
    .word_strobe        (word_strobe),
    .half               (half),
    .slot               (slot),
    .signal_base        (signal_base),
    .offsets            (offsets),
    .lane_enable        (lane_enable),
    .lanes_flushed      (lanes_flushed),
    .sum_valid          (sum_valid),
    .sum_pixel          (sum_pixel),
    .sum_slot           (sum_slot),
    .sum_first_pass     (sum_first_pass),
    .sum_last_pass      (sum_last_pass),
    .sum_tile           (sum_tile),
    .sum_strip_start    (sum_strip_start),
    .drain_frontier     (drain_frontier),
    .pixel_tvalid       (m_axis_pixel_tvalid),
    .pixel_tready       (m_axis_pixel_tready),
    .pixel_tlast        (m_axis_pixel_tlast),
    .pixel_tuser        (m_axis_pixel_tuser)
  );

  // BANK FILL

  logic [N_LANES-1:0]    bank_write;
  logic [N_LANES*10-1:0] bank_write_addr;
  logic [N_LANES*32-1:0] bank_write_data;

  dmas_fill #(.N_LANES(N_LANES)) u_fill (
    .clk                 (clk),
    .fill_clk            (fill_clk),
    .rst_n               (core_rst_n),
    .signal_count        (signal_count),
    .frame_tiles         (frame_tiles),
    .frame_start         (frame_start),
    .s_axis_sample_tdata (s_axis_sample_tdata),
    .s_axis_sample_tvalid(s_axis_sample_tvalid),
    .s_axis_sample_tready(s_axis_sample_tready),
    .release_valid       (release_valid),
    .release_half        (release_half),
    .half_full           (half_full),
    .bank_write          (bank_write),
    .bank_addr           (bank_write_addr),
    .bank_data           (bank_write_data),
    .busy                (fill_enable)
  );

  // LANES AND BANKS

  logic [N_LANES*13-1:0] roots;
  logic [N_LANES*16-1:0] magnitudes;

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    logic        bank_read;
    logic [9:0]  bank_addr;
    logic [31:0] bank_data;

    dmas_lane #(.LANE(l)) u_lane (
      .clk         (lane_clk),
      .rst_n       (core_rst_n),
      .word_strobe (word_strobe),
      .half        (half),
      .slot        (slot),
      .signal_base (signal_base),
      .signal_count(signal_count),
      .offset      (offsets[7*l +: 7]),
      .bank_read   (bank_read),
      .bank_addr   (bank_addr),
      .bank_data   (bank_data),
      .root        (roots[13*l +: 13]),
      .magnitude   (magnitudes[16*l +: 16])
    );

    dmas_bank_ram u_bank (
      .clk_a  (fill_clk),
      .write_a(bank_write[l]),
      .addr_a (bank_write_addr[10*l +: 10]),
      .data_a (bank_write_data[32*l +: 32]),
      .clk_b  (lane_clk),
      .read_b (bank_read),
      .addr_b (bank_addr),
      .data_b (bank_data)
    );
  end

  // TREE AND ACCUMULATOR

  logic [18:0]        root_sum;
  logic [18:0]        root_carry;
  logic [21:0]        magnitude_sum;
  logic [21:0]        magnitude_carry;
  logic               drain_valid;
  logic               drain_ready;
  logic signed [24:0] drain_root_sum;
  logic [27:0]        drain_magnitude_sum;
  logic [16:0]        drain_tag;
  logic               accum_busy;

  dmas_tree #(.N_LANES(N_LANES)) u_tree (
    .roots          (roots),
    .magnitudes     (magnitudes),
    .root_sum       (root_sum),
    .root_carry     (root_carry),
    .magnitude_sum  (magnitude_sum),
    .magnitude_carry(magnitude_carry)
  );

  dmas_accum u_accum (
    .clk              (accum_clk),
    .rst_n            (core_rst_n),
    .root_sum         (root_sum),
    .root_carry       (root_carry),
    .magnitude_sum    (magnitude_sum),
    .magnitude_carry  (magnitude_carry),
    .sum_valid        (sum_valid),
    .sum_pixel        (sum_pixel),
    .sum_slot         (sum_slot),
    .sum_first_pass   (sum_first_pass),
    .sum_last_pass    (sum_last_pass),
    .sum_tile         (sum_tile),
    .sum_strip_start  (sum_strip_start),
    .out_valid        (drain_valid),
    .out_ready        (drain_ready),
    .out_root_sum     (drain_root_sum),
    .out_magnitude_sum(drain_magnitude_sum),
    .out_tag          (drain_tag),
    .drain_frontier   (drain_frontier),
    .busy             (accum_busy)
  );

  assign accum_enable = sum_valid || accum_busy;

  // FINALIZE AND FILTER

  logic               value_valid;
  logic               value_ready;
  logic signed [15:0] value;
  logic [16:0]        value_tag;
  logic               finalize_busy;
  logic               fir_busy;

  dmas_finalize u_finalize (
    .clk             (out_clk),
    .rst_n           (core_rst_n),
    .in_valid        (drain_valid),
    .in_ready        (drain_ready),
    .in_root_sum     (drain_root_sum),
    .in_magnitude_sum(drain_magnitude_sum),
    .in_tag          (drain_tag),
    .shift           (shift),
    .out_valid       (value_valid),
    .out_ready       (value_ready),
    .out_value       (value),
    .out_tag         (value_tag),
    .clamp           (clamp),
    .busy            (finalize_busy)
  );

  dmas_fir u_fir (
    .clk                (out_clk),
    .rst_n              (core_rst_n),
    .coefficients       (coefficients),
    .in_valid           (value_valid),
    .in_ready           (value_ready),
    .in_value           (value),
    .in_tag             (value_tag),
    .m_axis_pixel_tdata (m_axis_pixel_tdata),
    .m_axis_pixel_tuser (m_axis_pixel_tuser),
    .m_axis_pixel_tlast (m_axis_pixel_tlast),
    .m_axis_pixel_tvalid(m_axis_pixel_tvalid),
    .m_axis_pixel_tready(m_axis_pixel_tready),
    .busy               (fir_busy)
  );

  assign out_enable = drain_valid || finalize_busy || fir_busy;

  // SCAN

  assign scan_out = 8'd0;

  // LANE LATENCY

  // A word accepted at E0 reaches the tree input at E8 in every lane, when
  // the sequencer's own tag pipeline marks E8 valid. Any other cycle must
  // show zero there, which a lane one cycle early or late would break.
  for (genvar l = 0; l < N_LANES; l++) begin : g_latency
    assert property (@(posedge clk) disable iff (!lanes_flushed) (sum_valid || (roots[13*l +: 13] == 13'd0 && magnitudes[16*l +: 16] == 16'd0)));
  end

  // CLAMP STROBE

  // The count takes finalize's strobe on every clk edge, so the strobe must
  // never be left high while finalize's clock gate is off.
  assert property (@(posedge clk) disable iff (!core_rst_n) (!clamp || out_enable));

endmodule
