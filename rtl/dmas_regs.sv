// AXI4-Lite register file of the engine and the sequencing of the core reset.

module dmas_regs (
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic         rst_n,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   s_axil_awaddr,  // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   s_axil_araddr,  // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [12:0]  signal_count,
  output logic [4:0]   shift,
  output logic [9:0]   strip_tiles,
  output logic [9:0]   frame_tiles,
  output logic [127:0] coefficients,
  output logic         frame_toggle,
  input  logic         done_toggle,
  input  logic [16:0]  saturated,
  output logic         core_reset_n
);

  // WORD ADDRESSES
  localparam logic [5:0] CONTROL_WORD = 6'h00;
  localparam logic [5:0] STATUS_WORD = 6'h01;
  localparam logic [5:0] SIGNAL_COUNT_WORD = 6'h02;
  localparam logic [5:0] SHIFT_WORD = 6'h03;
  localparam logic [5:0] STRIP_TILES_WORD = 6'h04;
  localparam logic [5:0] FRAME_TILES_WORD = 6'h05;
  localparam logic [5:0] SATURATED_WORD = 6'h06;
  localparam logic [2:0] COEFFICIENT_BLOCK = 3'b001;  // words 0x08 to 0x0F

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [127:0] COEFFICIENT_DEFAULTS = {16'h4000, 112'd0};

  // DOMAIN RESET
  logic reset_n;

  dmas_reset_sync u_reset_sync (
    .clk(s_axil_aclk),
    .arst_n(s_axil_aresetn),
    .scan_mode(scan_mode),
    .scan_rst_n(s_axil_aresetn),
    .rst_n_out(reset_n)
  );

  // CORE RESET SEQUENCE
  logic core_pin_n;   // rst_n pin after two flops
  logic core_active;  // core out of reset long enough to take writes

  dmas_sync u_core_sync (
    .clk(s_axil_aclk),
    .rst_n(reset_n),
    .d(rst_n),
    .q(core_pin_n)
  );

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n)
      core_reset_n <= 1'b0;
    else
      core_reset_n <= core_pin_n;

  // Both stages are checked, so that writes are held off from the first low sample and taken again only from the
  // second edge after core_reset_n rises, when the core's own synchronizer has released it.
  assign core_active = core_pin_n & core_reset_n;

  // WRITE CHANNELS
  logic aw_take;
  logic w_take;
  logic b_take;
  logic aw_held;
  logic w_held;
  logic aw_held_next;
  logic w_held_next;
  logic [5:0] write_word;
  logic [31:0] write_data;
  logic write_strobe_full;
  logic write_now;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign b_take = s_axil_bvalid & s_axil_bready;
  assign aw_held_next = aw_take | (aw_held & ~b_take);
  assign w_held_next = w_take | (w_held & ~b_take);
  assign write_now = aw_held & w_held & ~s_axil_bvalid;

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_awready <= core_active & ~aw_held_next;
      s_axil_wready <= core_active & ~w_held_next;
    end

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n)
      write_word <= 6'd0;
    else if (aw_take)
      write_word <= s_axil_awaddr[7:2];

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n) begin
      write_data <= 32'd0;
      write_strobe_full <= 1'b0;
    end else if (w_take) begin
      write_data <= s_axil_wdata;
      write_strobe_full <= &s_axil_wstrb;
    end

  // WRITE CHECKS
  logic busy;
  logic write_mapped;
  logic write_in_range;
  logic write_refused;
  logic write_accepted;

  always_comb begin
    write_mapped = 1'b1;
    write_in_range = 1'b1;
    case (write_word)
      CONTROL_WORD: write_in_range = 1'b1;
      SIGNAL_COUNT_WORD: write_in_range = write_data >= 32'd1 && write_data <= 32'd4096;
      SHIFT_WORD: write_in_range = write_data <= 32'd31;
      STRIP_TILES_WORD: write_in_range = write_data >= 32'd1 && write_data <= 32'd512;
      FRAME_TILES_WORD: write_in_range = write_data >= 32'd1 && write_data <= 32'd512;
      default: write_mapped = write_word[5:3] == COEFFICIENT_BLOCK;  // STATUS and SATURATED are refused here too
    endcase
  end

  assign write_refused = ~write_mapped | ~write_strobe_full | ~core_active | busy | ~write_in_range;
  assign write_accepted = write_now & ~write_refused;

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else if (write_now) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= write_refused ? SLVERR : OKAY;
    end else if (b_take) begin
      s_axil_bvalid <= 1'b0;
    end

  // CONFIGURATION
  logic start;
  logic [7:0] load_coefficient;

  assign start = write_accepted && write_word == CONTROL_WORD && write_data[0];

  always_comb
    for (int j = 0; j < 8; j++)
      load_coefficient[j] = write_accepted && write_word == {COEFFICIENT_BLOCK, 3'(j)};

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n)
      signal_count <= 13'd4096;
    else if (write_accepted && write_word == SIGNAL_COUNT_WORD)
      signal_count <= write_data[12:0];

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n)
      shift <= 5'd0;
    else if (write_accepted && write_word == SHIFT_WORD)
      shift <= write_data[4:0];

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n)
      strip_tiles <= 10'd1;
    else if (write_accepted && write_word == STRIP_TILES_WORD)
      strip_tiles <= write_data[9:0];

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n)
      frame_tiles <= 10'd1;
    else if (write_accepted && write_word == FRAME_TILES_WORD)
      frame_tiles <= write_data[9:0];

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n)
      coefficients <= COEFFICIENT_DEFAULTS;
    else
      for (int j = 0; j < 8; j++)
        if (load_coefficient[j])
          coefficients[16*j +: 16] <= write_data[15:0];

  // FRAME CONTROL
  logic done_seen;

  // done_toggle is sampled without a synchronizer, because both clocks come from one source with aligned edges.
  // done_seen follows it in every cycle, so it matches the core's cleared toggle when the hold-off ends.
  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n)
      done_seen <= 1'b0;
    else
      done_seen <= done_toggle;

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n)
      busy <= 1'b0;
    else if (!core_active)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (done_toggle != done_seen)
      busy <= 1'b0;

  // frame_toggle is cleared only once core_reset_n is already low, so the core never sees the clearing edge as a start.
  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n)
      frame_toggle <= 1'b0;
    else if (!core_reset_n)
      frame_toggle <= 1'b0;
    else if (start)
      frame_toggle <= ~frame_toggle;

  // READ CHANNEL
  logic ar_take;
  logic r_take;
  logic read_wait;
  logic read_mapped;
  logic [31:0] read_value;

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign r_take = s_axil_rvalid & s_axil_rready;

  always_comb begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    case (s_axil_araddr[7:2])
      CONTROL_WORD: read_value = 32'd0;
      STATUS_WORD: read_value = {31'd0, busy};
      SIGNAL_COUNT_WORD: read_value = {19'd0, signal_count};
      SHIFT_WORD: read_value = {27'd0, shift};
      STRIP_TILES_WORD: read_value = {22'd0, strip_tiles};
      FRAME_TILES_WORD: read_value = {22'd0, frame_tiles};
      SATURATED_WORD: read_value = {15'd0, saturated};  // core clock register, sampled as done_toggle is
      default: begin
        read_mapped = s_axil_araddr[7:5] == COEFFICIENT_BLOCK;
        if (read_mapped)
          read_value = {16'd0, coefficients[16*s_axil_araddr[4:2] +: 16]};
      end
    endcase
  end

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n) begin
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= OKAY;
    end else if (ar_take) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? OKAY : SLVERR;
    end

  always_ff @(posedge s_axil_aclk or negedge reset_n)
    if (!reset_n) begin
      read_wait <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      read_wait <= ar_take;
      s_axil_rvalid <= read_wait | (s_axil_rvalid & ~r_take);
      s_axil_arready <= ~(ar_take | read_wait | (s_axil_rvalid & ~r_take));
    end

endmodule
