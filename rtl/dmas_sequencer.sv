// Frame, tile and pass control, delay-stream handshake and the lane broadcast.

module dmas_sequencer #(
  parameter int N_LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [12:0]          signal_count,
  input  logic [9:0]           strip_tiles,
  input  logic [9:0]           frame_tiles,
  input  logic                 frame_toggle,
  output logic                 done_toggle,
  output logic                 frame_start,
  input  logic                 clamp,
  output logic [16:0]          saturated,

  input  logic [1:0]           half_full,
  output logic                 release_valid,
  output logic                 release_half,

  input  logic [63:0]          s_axis_delay_tdata,
  input  logic                 s_axis_delay_tvalid,
  output logic                 s_axis_delay_tready,

  output logic                 word_strobe,
  output logic                 half,
  output logic [2:0]           slot,
  output logic [12:0]          signal_base,
  output logic [N_LANES*7-1:0] offsets,
  output logic                 lane_enable,
  output logic                 lanes_flushed,

  output logic                 sum_valid,
  output logic [6:0]           sum_pixel,
  output logic [2:0]           sum_slot,
  output logic                 sum_first_pass,
  output logic                 sum_last_pass,
  output logic [8:0]           sum_tile,
  output logic                 sum_strip_start,
  input  logic [15:0]          drain_frontier,

  input  logic                 pixel_tvalid,
  input  logic                 pixel_tready,
  input  logic                 pixel_tlast,
  input  logic [15:0]          pixel_tuser
);

  localparam logic [12:0] LANES      = 13'(N_LANES);
  localparam logic [12:0] PASS_SPAN  = 13'(8 * N_LANES);
  localparam logic [12:0] TWO_SPANS  = 13'(16 * N_LANES);
  localparam int          TAG        = 22;
  localparam int          DEPTH      = 9;

  // FRAME START AND DONE

  // The register clock's edges coincide with every other core edge, so the
  // toggle is sampled without a synchronizer.
  logic       start_seen;
  logic       frame_active;
  logic [8:0] last_tile;
  logic       last_pixel;

  assign last_pixel = frame_active && pixel_tvalid && pixel_tready && pixel_tlast && pixel_tuser[15:7] == last_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen   <= 1'b0;
      frame_active <= 1'b0;
      frame_start  <= 1'b0;
      done_toggle  <= 1'b0;
    end else begin
      start_seen  <= frame_toggle;
      frame_start <= frame_toggle != start_seen && !frame_active;
      if (frame_start)
        frame_active <= 1'b1;
      else if (last_pixel)
        frame_active <= 1'b0;
      if (last_pixel)
        done_toggle <= ~done_toggle;
    end
  end

  always_ff @(posedge clk)
    if (frame_start)
      last_tile <= 9'(frame_tiles - 10'd1);

  // CLAMPED PIXELS

  // The count sits on the ungated clock, because finalize's clock is stopped from a frame's last pixel until the
  // next frame's first drain, and the clear at the frame start falls in between.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      saturated <= 17'd0;
    else if (frame_start)
      saturated <= 17'd0;
    else if (clamp)
      saturated <= saturated + 17'd1;

  // WORD POSITION

  logic        running;
  logic [6:0]  pixel;
  logic [2:0]  word_slot;
  logic        word_half;
  logic [12:0] pass_base;
  logic [12:0] slot_base;
  logic [12:0] pass_remaining;             // signals from this pass on
  logic        first_pass;
  logic        last_pass;
  logic [8:0]  tile;
  logic [9:0]  tiles_left;
  logic [9:0]  strip_position;

  logic        accept;
  logic        pixel_end;
  logic        pass_end;
  logic        tile_end;
  logic        frame_end;
  logic        strip_start;

  assign accept      = s_axis_delay_tvalid & s_axis_delay_tready;
  assign pixel_end   = word_slot == 3'd7;
  assign pass_end    = pixel_end && pixel == 7'd127;
  assign tile_end    = pass_end && last_pass;
  assign frame_end   = tile_end && tiles_left == 10'd1;
  assign strip_start = strip_position == 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      pixel          <= 7'd0;
      word_slot      <= 3'd0;
      word_half      <= 1'b0;
      pass_base      <= 13'd0;
      slot_base      <= 13'd0;
      pass_remaining <= 13'd0;
      first_pass     <= 1'b1;
      last_pass      <= 1'b0;
      tile           <= 9'd0;
      tiles_left     <= 10'd0;
      strip_position <= 10'd0;
    end else if (frame_start) begin
      running        <= 1'b1;
      pixel          <= 7'd0;
      word_slot      <= 3'd0;
      word_half      <= 1'b0;
      pass_base      <= 13'd0;
      slot_base      <= 13'd0;
      pass_remaining <= signal_count;
      first_pass     <= 1'b1;
      last_pass      <= signal_count <= PASS_SPAN;
      tile           <= 9'd0;
      tiles_left     <= frame_tiles;
      strip_position <= 10'd0;
    end else if (accept) begin
      word_slot <= word_slot + 3'd1;
      slot_base <= slot_base + LANES;
      if (frame_end)
        running <= 1'b0;

      if (pixel_end) begin
        pixel     <= pixel + 7'd1;
        slot_base <= pass_base;
      end

      if (pass_end) begin
        word_half <= ~word_half;
        if (tile_end) begin
          pass_base      <= 13'd0;
          slot_base      <= 13'd0;
          pass_remaining <= signal_count;
          first_pass     <= 1'b1;
          last_pass      <= signal_count <= PASS_SPAN;
          tile           <= tile + 9'd1;
          tiles_left     <= tiles_left - 10'd1;
          strip_position <= (strip_position == strip_tiles - 10'd1) ? 10'd0 : strip_position + 10'd1;
        end else begin
          pass_base      <= pass_base + PASS_SPAN;
          slot_base      <= pass_base + PASS_SPAN;
          pass_remaining <= pass_remaining - PASS_SPAN;
          first_pass     <= 1'b0;
          last_pass      <= pass_remaining <= TWO_SPANS;
        end
      end
    end
  end

  // DELAY READY

  // Ready is a register with no skid buffer behind it, so it is computed for
  // the word that will be next after this edge. Both outcomes are formed
  // from registers and the valid input only picks one.
  logic [7:0] frontier_0;
  logic [7:0] frontier_1;
  logic       hold_ok;
  logic       advance_ok;
  logic       next_half;
  logic [6:0] next_pixel;
  logic       next_first;
  logic       next_buffer;

  assign frontier_0  = drain_frontier[7:0];
  assign frontier_1  = drain_frontier[15:8];
  assign next_half   = pass_end ? ~word_half : word_half;
  assign next_pixel  = pixel_end ? pixel + 7'd1 : pixel;
  assign next_first  = pass_end ? tile_end : first_pass;
  assign next_buffer = tile_end ? ~tile[0] : tile[0];

  function automatic logic drained(input logic buffer, input logic [6:0] position, input logic [7:0] below_0, input logic [7:0] below_1);
    return {1'b0, position} < (buffer ? below_1 : below_0);
  endfunction

  assign hold_ok    = half_full[word_half] && (!first_pass || drained(tile[0], pixel, frontier_0, frontier_1));
  assign advance_ok = half_full[next_half] && (!next_first || drained(next_buffer, next_pixel, frontier_0, frontier_1)) && !frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s_axis_delay_tready <= 1'b0;
    else if (frame_start || !running)
      s_axis_delay_tready <= 1'b0;
    else
      s_axis_delay_tready <= accept ? advance_ok : hold_ok;
  end

  // E0 BROADCAST

  logic e0_pass_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_strobe <= 1'b0;
    else
      word_strobe <= accept;
  end

  // The broadcast registers are cloned per lane after placement. Their reset
  // gives every copy the start state of its original.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half        <= 1'b0;
      slot        <= 3'd0;
      signal_base <= 13'd0;
      e0_pass_end <= 1'b0;
    end else if (accept) begin
      half        <= word_half;
      slot        <= word_slot;
      signal_base <= slot_base;
      e0_pass_end <= pass_end;
    end
  end

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_offset
    always_ff @(posedge clk)
      if (accept)
        offsets[7*lane +: 7] <= s_axis_delay_tdata[8*lane +: 7];
  end

  // TAG PIPELINE

  logic [DEPTH-1:0] stage_valid;
  logic [TAG-1:0]   stage_tag [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[DEPTH-2:0], accept};
  end

  // A tag moves only with its word, so the pipeline is left unclocked by its
  // leaf gates while the engine waits.
  always_ff @(posedge clk) begin
    if (accept)
      stage_tag[0] <= {pixel, word_slot, first_pass, last_pass, tile, strip_start};
    for (int stage = 1; stage < DEPTH; stage++)
      if (stage_valid[stage-1])
        stage_tag[stage] <= stage_tag[stage-1];
  end

  assign sum_valid = stage_valid[DEPTH-1];
  assign {sum_pixel, sum_slot, sum_first_pass, sum_last_pass, sum_tile, sum_strip_start} = stage_tag[DEPTH-1];

  // HALF RELEASE

  // The bank samples the address of the pass's last read at E2, so the half
  // is handed back to the fill from an E1 register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= word_strobe && e0_pass_end;
  end

  always_ff @(posedge clk)
    if (word_strobe)
      release_half <= half;

  // LANE GATE

  // After reset the lanes are clocked for fifteen cycles so that bubbles
  // clear their pipelines and the tree inputs start from zero.
  logic [3:0] flush_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= 4'd0;
      lane_enable <= 1'b1;
    end else begin
      if (flush_count != 4'd15)
        flush_count <= flush_count + 4'd1;
      lane_enable <= accept || stage_valid[DEPTH-2:0] != '0 || !lanes_flushed;
    end
  end

  assign lanes_flushed = flush_count == 4'd15;

endmodule
