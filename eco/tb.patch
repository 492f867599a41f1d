--- a/tb/daisy_dmas_tb.sv
+++ b/tb/daisy_dmas_tb.sv
@@ -10,7 +10,7 @@
   localparam int PASS_WORDS = 1024;
   localparam int TILE_PIXELS = 128;
   localparam int MAX_FRAMES = 64;
-  localparam int MAX_PIXELS = 67584;        // a frame at the 512-tile limit and 16 tiles more
+  localparam int MAX_PIXELS = 73728;        // a frame at the 512-tile limit and 64 tiles more
   localparam int MAX_TILES = 512;
   localparam int MAX_STALLS = 16;
   localparam int MAX_ERRORS_SHOWN = 40;
@@ -22,6 +22,7 @@
   localparam logic [7:0] SHIFT = 8'h0C;
   localparam logic [7:0] STRIP_TILES = 8'h10;
   localparam logic [7:0] FRAME_TILES = 8'h14;
+  localparam logic [7:0] SATURATED = 8'h18;
   localparam logic [7:0] COEF0 = 8'h20;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -199,7 +200,8 @@
   int frame_shift [MAX_FRAMES];
   int frame_strip [MAX_FRAMES];
   int frame_tiles [MAX_FRAMES];
-  int frame_pattern [MAX_FRAMES];            // 0 mixed scene, 1 one flaw at depth 10 in a quiet scene, 2 from files
+  int frame_pattern [MAX_FRAMES];            // 0 mixed scene, 1 one flaw at depth 10 in a quiet scene, 2 from files,
+                                             // 3 finalize cases, 4 every pixel clamped
   logic [127:0] frame_coefficients [MAX_FRAMES];
   int frame_base [MAX_FRAMES];
   logic frame_start_issued [MAX_FRAMES];
@@ -208,6 +210,11 @@
   int pixels_defined = 0;
   logic signed [15:0] expected_pixels [MAX_PIXELS];
   logic signed [15:0] finalized_pixels [MAX_PIXELS];
+  logic clamped_pixels [MAX_PIXELS];         // rounded quotient outside the 16-bit range
+  int frame_clamped [MAX_FRAMES];
+  int frame_filter_clamped [MAX_FRAMES];
+  int clamped_summed [MAX_FRAMES];           // clamped pixels whose last delay word has been taken
+  int clamped_out [MAX_FRAMES];              // clamped pixels taken from the pixel stream
   int root_table [0:32768];
 
   function automatic int pass_count(input int signals);
@@ -246,6 +253,72 @@
     return file_words[word][8 * (sigma % LANES) +: 8];
   endfunction
 
+  // FINALIZE CASES
+  // A frame of pattern 3 holds case c at window index c of every signal, and pixel p of tile t reads
+  // case (step p + t) mod K in every signal while p is below the frame's limit, then the quiet case.
+  // Odd cases clamp in finalize and even ones do not. Set 0 is sample pairs at SHIFT 3, and its case 0
+  // (33 and -31836) has a rounded quotient of exactly -32768. Set 1 is sample triples at SHIFT 8,
+  // which give exact ties at both bounds.
+  localparam int PAIRS = 0;
+  localparam int TRIPLES = 1;
+  localparam int CASES = 10;
+  logic signed [15:0] case_samples [2][CASES][3];
+  int case_count [2] = '{10, 8};
+  int case_quiet [2] = '{8, 4};
+  int frame_case_set [MAX_FRAMES];
+  int frame_case_step [MAX_FRAMES];
+  int frame_case_limit [MAX_FRAMES];
+  int next_case_set = 0;
+  int next_case_step = 1;
+  int next_case_limit = TILE_PIXELS;
+
+  task automatic set_case(input int set, input int index, input int first, input int second, input int third);
+    case_samples[set][index][0] = 16'(first);
+    case_samples[set][index][1] = 16'(second);
+    case_samples[set][index][2] = 16'(third);
+  endtask
+
+  task automatic build_case_tables();
+    // quotient -32768.4375, -32768 is not counted
+    set_case(PAIRS, 0, 33, -31836, 0);
+    set_case(PAIRS, 1, 32767, 32767, 0);
+    // 32767.0625
+    set_case(PAIRS, 2, -32678, -33, 0);
+    set_case(PAIRS, 3, 32767, -32768, 0);
+    // exactly -32768
+    set_case(PAIRS, 4, -32641, 32, 0);
+    // 32767.5625 rounds to 32768
+    set_case(PAIRS, 5, -30565, -35, 0);
+    // -32767.9375 rounds to -32768
+    set_case(PAIRS, 6, -30258, 35, 0);
+    // -32768.9375 rounds to -32769
+    set_case(PAIRS, 7, -32139, 33, 0);
+    set_case(PAIRS, 8, 0, 0, 0);
+    // exactly 32768
+    set_case(PAIRS, 9, -32515, -33, 0);
+    // tie -32768.5 rounds to -32768
+    set_case(TRIPLES, 0, 32767, -32768, -32763);
+    // tie 32767.5 rounds to 32768
+    set_case(TRIPLES, 1, 101, 26573, 32400);
+    // tie -32767.5 rounds to -32768
+    set_case(TRIPLES, 2, 32767, -32768, 0);
+    // tie -32769.5 rounds to -32770
+    set_case(TRIPLES, 3, 32767, -32768, -32765);
+    set_case(TRIPLES, 4, 0, 0, 0);
+    // tie 32768.5 rounds to 32768
+    set_case(TRIPLES, 5, 101, 26571, 32400);
+    // exactly 32767
+    set_case(TRIPLES, 6, 101, 26574, 32400);
+    set_case(TRIPLES, 7, -32768, 32767, -32768);
+  endtask
+
+  function automatic int case_index(input int frame, input int tile, input int pixel);
+    int set;
+    set = frame_case_set[frame];
+    if (pixel >= frame_case_limit[frame]) return case_quiet[set];
+    return (frame_case_step[frame] * pixel + tile) % case_count[set];
+  endfunction
+
   // STIMULUS
   function automatic logic [31:0] tile_key(input int frame, input int tile);
     return 32'((frame + 1) * 1024 + tile);
@@ -262,6 +335,18 @@
     if (frame_pattern[frame] == 2) return file_samples[(tile * frame_signals[frame] + sigma) * 128 + index];
     hash = mix(tile_key(frame, tile), 32'(sigma), 32'h0001_0000 + 32'(index));
     window_hash = mix(tile_key(frame, tile), 32'(sigma), 32'h0002_0000);
+
+    // Two samples of at least 2048 in magnitude clamp at SHIFT 3 or less, whatever their signs
+    if (frame_pattern[frame] == 4) begin
+      if (hash[31]) value = -2048 - int'(hash[15:0] % 30721);
+      else value = 2048 + int'(hash[15:0] % 30720);
+      return value[15:0];
+    end
+    if (frame_pattern[frame] == 3) begin
+      if (index < case_count[frame_case_set[frame]] && sigma < 3) return case_samples[frame_case_set[frame]][index][sigma];
+      return hash[15:0];
+    end
+
     if (index == 127) begin
       value = 32767;
     end else if (index == 126) begin
@@ -306,7 +391,9 @@
     if (frame_pattern[frame] == 2) return file_delay_byte(frame, tile, sigma, pixel);
     pixel_hash = mix(tile_key(frame, tile), 32'(pixel), 32'h0003_0000);
     hash = mix(tile_key(frame, tile), 32'(sigma), 32'h0004_0000 + 32'(pixel));
-    if (frame_pattern[frame] == 1) begin
+    if (frame_pattern[frame] == 3) begin
+      offset = 7'(case_index(frame, tile, pixel));
+    end else if (frame_pattern[frame] == 1) begin
       if (pixel / 4 == 10) begin
         offset = 7'd126 + 7'(hash[0]);
       end else begin
@@ -442,6 +529,7 @@
     longint history [4][15];
     longint accumulator;
     int column;
+    int clamped;
     wait (reference_request);
     frame = reference_frame;
     signals = frame_signals[frame];
@@ -464,7 +552,9 @@
           root_sum = root_sum + ((sample < 0) ? -root_table[magnitude] : root_table[magnitude]);
           magnitude_sum = magnitude_sum + magnitude;
         end
+        clamped = statistic_high + statistic_low;
         finalized_pixels[base + TILE_PIXELS * tile + pixel] = finalize(root_sum, magnitude_sum, frame_shift[frame]);
+        clamped_pixels[base + TILE_PIXELS * tile + pixel] = statistic_high + statistic_low != clamped;
       end
     end
 
@@ -490,6 +580,8 @@
     $display("frame %0d: signals %0d, shift %0d, strip %0d, tiles %0d; ties %0d, finalize saturated %0d high %0d low, filter saturated %0d high %0d low",
              frame, signals, frame_shift[frame], frame_strip[frame], frame_tiles[frame], statistic_ties, statistic_high,
              statistic_low, statistic_filter_high, statistic_filter_low);
+    frame_clamped[frame] = statistic_high + statistic_low;
+    frame_filter_clamped[frame] = statistic_filter_high + statistic_filter_low;
     reference_request = 1'b0;
   end
 
@@ -515,6 +607,11 @@
     frame_pattern[frame] = pattern;
     frame_base[frame] = pixels_defined;
     frame_start_issued[frame] = 1'b0;
+    frame_case_set[frame] = next_case_set;
+    frame_case_step[frame] = next_case_step;
+    frame_case_limit[frame] = next_case_limit;
+    clamped_out[frame] = 0;
+    clamped_summed[frame] = 0;
     pixels_defined = pixels_defined + TILE_PIXELS * tiles;
     compute_reference(frame);
   endtask
@@ -746,6 +843,9 @@
           fail($sformatf("delay word %0d of frame %0d accepted before its START", delay_index, delay_frame));
         check_word_pass(delay_frame, delay_index);
         tile_words = PASS_WORDS * pass_count(frame_signals[delay_frame]);
+        if (delay_index % tile_words >= tile_words - PASS_WORDS && delay_index % 8 == 7 &&
+            clamped_pixels[frame_base[delay_frame] + TILE_PIXELS * (delay_index / tile_words) + (delay_index % PASS_WORDS) / 8])
+          clamped_summed[delay_frame] = clamped_summed[delay_frame] + 1;
         if (delay_index % tile_words == 0) begin
           tile_first_cycle[delay_index / tile_words] = clk_cycle + 1;
           tile_first_time[delay_index / tile_words] = $realtime + quarter_ns;
@@ -777,6 +877,8 @@
     end
   end
 
+  longint last_pixel_edge = 0;
+
   task automatic check_pixel();
     int tile;
     int pixel;
@@ -800,11 +902,13 @@
                      TILE_PIXELS * tile + pixel, m_axis_pixel_tuser));
     if (m_axis_pixel_tlast !== (pixel == TILE_PIXELS - 1))
       fail($sformatf("frame %0d tile %0d pixel %0d: tlast %0b", pixel_frame, tile, pixel, m_axis_pixel_tlast));
+    if (clamped_pixels[frame_base[pixel_frame] + pixel_index]) clamped_out[pixel_frame] = clamped_out[pixel_frame] + 1;
     pixels_accepted = pixels_accepted + 1;
     pixel_index = pixel_index + 1;
     if (pixel_index == frame_pixels(pixel_frame)) begin
       pixel_frame = pixel_frame + 1;
       pixel_index = 0;
+      last_pixel_edge = clk_cycle + 1;
     end
   endtask
 
@@ -892,6 +996,52 @@
     end
   end
 
+  // SATURATED RANGE
+  // While a frame runs, SATURATED may read from the clamped pixels that have left on the pixel stream
+  // to those whose sums are complete. A START or a reset in flight also allows the range before it.
+  int count_frame = -1;                      // frame whose pixels the count holds, -1 after a reset
+  logic count_changing = 1'b0;
+  int count_before_low = 0;
+  int count_before_high = 0;
+  int count_read_low = 0;                    // taken at the AR handshake
+  int count_read_high = 0;
+  logic count_read_either = 1'b0;
+  int count_read_before_low = 0;
+  int count_read_before_high = 0;
+  longint ar_edge = 0;
+
+  function automatic int count_low();
+    return (count_frame < 0) ? 0 : clamped_out[count_frame];
+  endfunction
+
+  function automatic int count_high();
+    return (count_frame < 0) ? 0 : clamped_summed[count_frame];
+  endfunction
+
+  task automatic begin_count_change(input int frame);
+    if (count_changing) begin
+      count_before_low = minimum(count_before_low, count_low());
+      count_before_high = (count_high() > count_before_high) ? count_high() : count_before_high;
+    end else begin
+      count_before_low = count_low();
+      count_before_high = count_high();
+    end
+    count_changing = 1'b1;
+    count_frame = frame;
+  endtask
+
+  function automatic logic count_allowed(input logic [31:0] data);
+    if (data >= 32'(count_read_low) && data <= 32'(count_read_high)) return 1'b1;
+    return count_read_either && data >= 32'(count_read_before_low) && data <= 32'(count_read_before_high);
+  endfunction
+
+  function automatic string count_range();
+    if (count_read_either)
+      return $sformatf("%0d to %0d, or %0d to %0d before the change", count_read_low, count_read_high,
+                       count_read_before_low, count_read_before_high);
+    return $sformatf("%0d to %0d", count_read_low, count_read_high);
+  endfunction
+
   // AXI4-LITE CHANNEL CHECKS
   longint writes_answered = 0;
   longint reads_answered = 0;
@@ -945,7 +1095,15 @@
         fail("AWREADY or WREADY high while the core is in reset");
       if (s_axil_awvalid && s_axil_awready) aw_count = aw_count + 1;
       if (s_axil_wvalid && s_axil_wready) w_count = w_count + 1;
-      if (s_axil_arvalid && s_axil_arready) ar_count = ar_count + 1;
+      if (s_axil_arvalid && s_axil_arready) begin
+        ar_count = ar_count + 1;
+        count_read_low = count_low();
+        count_read_high = count_high();
+        count_read_either = count_changing;
+        count_read_before_low = count_before_low;
+        count_read_before_high = count_before_high;
+        ar_edge = clk_cycle + 1;
+      end
       if (s_axil_bvalid && s_axil_bready) begin
         b_count = b_count + 1;
         writes_answered = writes_answered + 1;
@@ -1159,7 +1317,7 @@
   function automatic logic mapped(input logic [7:0] address);
     logic [5:0] word;
     word = address[7:2];
-    return word <= 5 || (word >= 8 && word <= 15);
+    return word <= 6 || (word >= 8 && word <= 15);
   endfunction
 
   function automatic logic [31:0] read_value(input logic [7:0] address);
@@ -1173,7 +1331,7 @@
   function automatic logic [1:0] write_outcome(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
     logic [5:0] word;
     word = address[7:2];
-    if (!mapped(address) || word == 1) return SLVERR;
+    if (!mapped(address) || word == 1 || word == 6) return SLVERR;
     if (strobe != 4'hF) return SLVERR;
     if (bench_busy) return SLVERR;
     if (word == 2 && (data < 1 || data > 4096)) return SLVERR;
@@ -1238,6 +1396,7 @@
 
   logic checked_read_request = 1'b0;
   logic [7:0] checked_read_address = '0;
+  logic [31:0] count_seen = '0;
 
   always begin
     logic [31:0] data;
@@ -1249,6 +1408,11 @@
     axil_read(checked_read_address, 0, data, response, lost);
     if (lost) begin
       fail($sformatf("read of %02h lost", checked_read_address));
+    end else if (checked_read_address[7:2] == SATURATED[7:2]) begin
+      if (response !== OKAY || !count_allowed(data))
+        fail($sformatf("read of SATURATED with AR at cycle %0d: expected %s with OKAY, seen %0d (%08h) with %0d",
+                       ar_edge, count_range(), data, data, response));
+      count_seen = data;
     end else if (response !== (mapped(checked_read_address) ? OKAY : SLVERR) || data !== expected) begin
       fail($sformatf("read of %02h: expected %08h (%0d) seen %08h (%0d)", checked_read_address, expected,
                      mapped(checked_read_address) ? OKAY : SLVERR, data, response));
@@ -1300,6 +1464,7 @@
   localparam int FRAME_WAIT = 1;
   localparam int FRAME_RUN = 2;
   logic frame_request = 1'b0;
+  logic count_after_start = 1'b0;            // read SATURATED straight after the START
   int frame_operation = 0;
   int frame_number = 0;
   longint frame_timeout = 0;
@@ -1317,8 +1482,11 @@
     // Start
     if (frame_operation != FRAME_WAIT) begin
       frame_start_issued[frame] = 1'b1;
+      begin_count_change(frame);
       write_register(CONTROL, 32'h1);
+      count_changing = 1'b0;
       frames_started = frames_started + 1;
+      if (count_after_start) read_register(SATURATED);
       read_register(STATUS);
     end
 
@@ -1452,6 +1620,7 @@
       shadow_defaults();
     end
     abort_traffic();
+    begin_count_change(-1);
     if (core) rst_n = 1'b0;
     if (registers) s_axil_aresetn = 1'b0;
     if (core && registers) begin
@@ -1473,6 +1642,7 @@
       #(register_end - start);
       s_axil_aresetn = 1'b1;
     end
+    count_changing = 1'b0;
     traffic_stopped = 1'b0;
   endtask
 
@@ -1602,7 +1772,7 @@
       read_register(COEF0 + 8'(4 * test_draw(8)));
       write_register(SHIFT, 32'(test_draw(32)));
       write_register(CONTROL, 32'h1);
-      axil_read(8'h18, test_draw(3), data, response, lost);
+      axil_read(8'h1C, test_draw(3), data, response, lost);
       if (response !== SLVERR || data !== 0) fail("unmapped read not refused");
     end
   endtask
@@ -2140,6 +2310,329 @@
     probe_idle(200);
   endtask
 
+  // TEST: SATURATED COUNT
+  // Frames of finalize cases carry the count that tests/test_model.py works out for them.
+  task automatic define_case_frame(input int set, input int tiles, input int step, input int limit,
+                                   input logic [127:0] coefficients, input int count, output int frame);
+    next_case_set = set;
+    next_case_step = step;
+    next_case_limit = limit;
+    define_frame((set == PAIRS) ? 2 : 3, (set == PAIRS) ? 3 : 8, 1, tiles, coefficients, 3, frame);
+    if (frame_clamped[frame] != count)
+      fail($sformatf("bench reference counts %0d clamped pixels in frame %0d, the hand-worked count is %0d",
+                     frame_clamped[frame], frame, count));
+  endtask
+
+  // Reads SATURATED at random times until a dozen pixels of the frame are left
+  task automatic watch_count(input int frame);
+    int reads;
+    reads = 0;
+    while (pixel_frame <= frame && pixel_index < frame_pixels(frame) - 12) begin
+      read_register(SATURATED);
+      reads = reads + 1;
+      wait_clk(test_draw(40));
+    end
+    $display("frame %0d: %0d reads of SATURATED while it ran, the last %0d", frame, reads, count_seen);
+  endtask
+
+  // The read's AR handshake falls a set number of clk cycles after the edge that takes the frame's
+  // last pixel but one, so a sweep of offsets puts it before, at and after the edge at which BUSY
+  // clears. Once the last pixel has left, every pixel has passed finalize and the count is exact.
+  task automatic finish_and_read(input int frame, input int offset, input logic [7:0] address);
+    logic [31:0] data;
+    logic [1:0] response;
+    logic lost;
+    longint edge_taken;
+    longint after;
+    while (!(pixel_frame > frame || pixel_index >= frame_pixels(frame) - 1)) @(clk_drive);
+    wait_clk(offset);
+    if (address == SATURATED) begin
+      read_register(SATURATED);
+      data = count_seen;
+    end else begin
+      axil_read(STATUS, 0, data, response, lost);
+      if (lost || response !== OKAY || data[31:1] !== 0) fail($sformatf("read of STATUS answered %08h (%0d)", data, response));
+    end
+    edge_taken = ar_edge;
+    while (pixel_frame <= frame) @(clk_drive);
+    after = edge_taken - last_pixel_edge;
+    if (address == SATURATED) begin
+      if (after > 0 && data != 32'(frame_clamped[frame]))
+        fail($sformatf("frame %0d: SATURATED %0d with AR %0d cycles after the last pixel, not %0d", frame, data, after,
+                       frame_clamped[frame]));
+      $display("frame %0d: SATURATED %0d with AR %0d cycles after the last pixel", frame, data, after);
+    end else begin
+      if (data[0] && after > 4) fail($sformatf("frame %0d: BUSY set with AR %0d cycles after the last pixel", frame, after));
+      $display("frame %0d: BUSY %0b with AR %0d cycles after the last pixel", frame, data[0], after);
+    end
+    wait_frame_done(frame, 4 * frame_budget(frame));
+  endtask
+
+  task automatic run_case_frame(input int set, input int tiles, input int step, input int limit,
+                                input logic [127:0] coefficients, input int count, input int offset, output int frame);
+    define_case_frame(set, tiles, step, limit, coefficients, count, frame);
+    configure(frame);
+    queue_frame(frame);
+    start_frame(frame);
+    watch_count(frame);
+    finish_and_read(frame, offset, SATURATED);
+  endtask
+
+  task automatic test_saturation();
+    int frame;
+    int sweep_tiles [12] = '{1, 1, 1, 1, 1, 1, 1, 2, 2, 1, 2, 1};
+    int sweep_limit [12] = '{3, 5, 9, 17, 33, 65, 129, 127, 85, 85, 100, 1};
+    int sweep_count [12] = '{1, 2, 4, 8, 16, 32, 64, 127, 85, 42, 100, 0};
+
+    // Clamps at both bounds beside a rounded quotient of exactly -32768, then ties at both bounds
+    step("clamped pixels at both bounds");
+    read_register(SATURATED);
+    define_case_frame(PAIRS, 3, 1, 101, BAND_PASS, 151, frame);
+    if (finalized_pixels[frame_base[frame]] !== -16'sd32768 || clamped_pixels[frame_base[frame]] !== 1'b0)
+      fail("bench reference: case 0 must finalize to -32768 and not count");
+    configure(frame);
+    queue_frame(frame);
+    clear_latency();
+    latency_watch = 1'b1;
+    start_frame(frame);
+    watch_count(frame);
+    finish_and_read(frame, 0, SATURATED);
+    measure_latency("first frame after the power-up reset, clamped pixels", frame, 1'b1);
+    step("ties at both bounds, read straight after the START");
+    define_case_frame(TRIPLES, 2, 3, 77, ALTERNATING, 77, frame);
+    configure(frame);
+    queue_frame(frame);
+    clear_latency();
+    count_after_start = 1'b1;
+    start_frame(frame);
+    count_after_start = 1'b0;
+    if (count_seen !== 0) fail("SATURATED not cleared by the START");
+    watch_count(frame);
+    finish_and_read(frame, 1, SATURATED);
+    measure_latency("later frame, clamped pixels", frame, 1'b0);
+    latency_watch = 1'b0;
+
+    // Gaps on both inputs and a slow pixel stream, held low for a while in tile 1
+    step("clamped pixels with stalls on every stream");
+    define_case_frame(PAIRS, 3, 1, TILE_PIXELS, BAND_PASS, 192, frame);
+    configure(frame);
+    queue_frame(frame);
+    sample_gap_percent = 30;
+    delay_gap_percent = 30;
+    pixel_ready_percent = 20;
+    start_frame(frame);
+    fork
+      watch_count(frame);
+      begin
+        while (!(pixel_frame > frame || pixel_index >= 150)) @(clk_drive);
+        pixel_ready_hold = 1'b1;
+        wait_clk(3000);
+        pixel_ready_hold = 1'b0;
+      end
+    join
+    finish_and_read(frame, 2, SATURATED);
+    sample_gap_percent = 0;
+    delay_gap_percent = 0;
+    pixel_ready_percent = 100;
+
+    // Refused writes change nothing and start nothing
+    step("writes to SATURATED and to 0x1C");
+    write_register(SATURATED, 32'h0000_0001);
+    write_register(SATURATED, 32'h0000_0000);
+    write_register(SATURATED, 32'hFFFF_FFFF);
+    write_register(SATURATED + 8'd2, 32'd4);
+    write_register_full(SATURATED, 32'h0000_0001, 4'h1, 0, 0);
+    write_register(8'h1C, 32'h0000_0001);
+    read_register(SATURATED);
+    read_register(SATURATED + 8'd3);
+    read_register(8'h1C);
+    read_register(8'h1E);
+    check_registers();
+    idle_check(100);
+    read_register(SATURATED);
+    if (count_seen !== 32'd192) fail("SATURATED changed by a refused write");
+
+    // The filter's own saturation is not counted
+    step("filter saturation alone");
+    define_case_frame(PAIRS, 1, 2, TILE_PIXELS, ALL_HIGHEST, 0, frame);
+    if (frame_filter_clamped[frame] == 0) fail("bench reference: the filter does not saturate in this frame");
+    configure(frame);
+    queue_frame(frame);
+    start_frame(frame);
+    write_register(SATURATED, 32'h0000_0001);
+    read_register(8'h1C);
+    watch_count(frame);
+    finish_and_read(frame, 2, SATURATED);
+
+    // Reads whose AR handshake meets a START write, which may return either count
+    step("reads across a START");
+    run_case_frame(PAIRS, 1, 1, TILE_PIXELS, BAND_PASS, 64, 3, frame);
+    for (int delay = 0; delay < 4; delay++) begin
+      define_case_frame(PAIRS, 1, 1, 2 * delay + 3, BAND_PASS, delay + 1, frame);
+      queue_frame(frame);
+      frame_start_issued[frame] = 1'b1;
+      begin_count_change(frame);
+      fork
+        write_register(CONTROL, 32'h1);
+        begin
+          wait_clk(delay);
+          read_register(SATURATED);
+        end
+      join
+      count_changing = 1'b0;
+      frames_started = frames_started + 1;
+      read_register(SATURATED);
+      finish_and_read(frame, 3, SATURATED);
+    end
+
+    // Counts from 0 to 127 read around the edge at which BUSY clears
+    step("SATURATED and STATUS around the end of a frame");
+    for (int offset = 0; offset < 12; offset++)
+      run_case_frame(PAIRS, sweep_tiles[offset], 1, sweep_limit[offset], BAND_PASS, sweep_count[offset], offset, frame);
+    for (int offset = 0; offset < 12; offset++) begin
+      define_case_frame(PAIRS, 1, 1, TILE_PIXELS, BAND_PASS, 64, frame);
+      configure(frame);
+      queue_frame(frame);
+      start_frame(frame);
+      finish_and_read(frame, offset, STATUS);
+    end
+
+    // Every pixel of a frame at the tile limit clamps, so bit 16 is set
+    step("frame of 512 tiles with every pixel clamped");
+    define_frame(2, 3, 64, MAX_TILES, BAND_PASS, 4, frame);
+    if (frame_clamped[frame] != 65536)
+      fail($sformatf("bench reference counts %0d clamped pixels of 65536", frame_clamped[frame]));
+    configure(frame);
+    queue_frame(frame);
+    start_frame(frame);
+    watch_count(frame);
+    finish_and_read(frame, 4, SATURATED);
+    if (count_seen !== 32'h0001_0000) fail($sformatf("SATURATED %08h after the frame at the tile limit", count_seen));
+    define_case_frame(PAIRS, 1, 1, 3, BAND_PASS, 1, frame);
+    configure(frame);
+    queue_frame(frame);
+    count_after_start = 1'b1;
+    start_frame(frame);
+    count_after_start = 1'b0;
+    if (count_seen !== 0) fail("SATURATED not cleared by the START after the frame at the tile limit");
+    finish_and_read(frame, 5, SATURATED);
+    probe_idle(200);
+  endtask
+
+  // TEST: SATURATED COUNT ACROSS RESETS
+  function automatic string reset_name(input logic core, input logic registers);
+    if (core && registers) return "both resets";
+    return core ? "rst_n" : "s_axil_aresetn";
+  endfunction
+
+  // Pulses the chosen resets at their minimum lengths and reads SATURATED in the first cycle after
+  task automatic reset_and_read(input logic core, input logic registers, input string label);
+    longint released;
+    @(axil_drive);
+    pulse_resets(core, registers, 4, 2);
+    released = clk_cycle;
+    read_register(SATURATED);
+    $display("%s, %s: SATURATED %0d with AR %0d cycles after the release", label, reset_name(core, registers), count_seen,
+             ar_edge - released);
+    if (count_seen !== 0) fail($sformatf("SATURATED %0d after %s", count_seen, reset_name(core, registers)));
+  endtask
+
+  task automatic count_reset_at_start(input int position, input logic core, input logic registers);
+    int frame;
+    logic [1:0] response;
+    logic lost;
+    run_case_frame(PAIRS, 1, 1, 2 * position + 3, BAND_PASS, position + 1, 6, frame);
+    define_case_frame(PAIRS, 1, 1, TILE_PIXELS, BAND_PASS, 64, frame);
+    queue_frame(frame);
+    frame_start_issued[frame] = 1'b1;
+    @(axil_drive);
+    fork
+      axil_write(CONTROL, 32'h1, 4'hF, 0, 0, response, lost);
+      begin
+        wait_clk(position);
+        pulse_resets(core, registers, 4, 2);
+      end
+    join
+    if (!lost && !(response == OKAY || response == SLVERR))
+      fail($sformatf("START across %s at position %0d answered %0d", reset_name(core, registers), position, response));
+    read_register(SATURATED);
+    if (count_seen !== 0)
+      fail($sformatf("SATURATED %0d after %s at position %0d of a START", count_seen, reset_name(core, registers), position));
+    check_registers();
+    idle_check(100);
+    read_register(SATURATED);
+  endtask
+
+  task automatic test_saturation_resets();
+    int frame;
+    logic core;
+    logic registers;
+
+    // Each reset alone and both together while idle, with the count of the last frame held
+    for (int kind = 0; kind < 3; kind++) begin
+      core = kind != 1;
+      registers = kind != 0;
+      run_case_frame(PAIRS, 2, 1, 99 - 20 * kind, BAND_PASS, 99 - 20 * kind, 4, frame);
+      reset_and_read(core, registers, "idle");
+      check_registers();
+    end
+
+    // In mid-frame, with clamped pixels counted and more in finalize
+    for (int kind = 0; kind < 3; kind++) begin
+      core = kind != 1;
+      registers = kind != 0;
+      step($sformatf("%s in mid-frame", reset_name(core, registers)));
+      define_case_frame(PAIRS, 3, 1, TILE_PIXELS, BAND_PASS, 192, frame);
+      configure(frame);
+      queue_frame(frame);
+      start_frame(frame);
+      while (!(pixel_frame == frame && pixel_index >= TILE_PIXELS + 30 + 20 * kind)) @(clk_drive);
+      read_register(SATURATED);
+      if (count_seen < 64) fail($sformatf("SATURATED %0d before the reset, with more than 64 clamped pixels out", count_seen));
+
+      // rst_n alone leaves reads served, and a read in the reset may return either count
+      if (kind == 0) begin
+        fork
+          reset_and_read(core, registers, "mid-frame");
+          begin
+            wait_clk(1);
+            read_register(SATURATED);
+          end
+        join
+      end else begin
+        reset_and_read(core, registers, "mid-frame");
+      end
+      check_registers();
+      idle_check(200);
+      read_register(SATURATED);
+      if (count_seen !== 0) fail($sformatf("SATURATED %0d 200 cycles after %s", count_seen, reset_name(core, registers)));
+      run_case_frame(PAIRS, 1, 1, 61 + 2 * kind, BAND_PASS, 30 + kind, 2, frame);
+    end
+
+    // In the drain of the last tile
+    step("each reset in the last tile's drain");
+    for (int kind = 0; kind < 3; kind++) begin
+      core = kind != 1;
+      registers = kind != 0;
+      define_case_frame(TRIPLES, 2, 1, TILE_PIXELS, BAND_PASS, 128, frame);
+      configure(frame);
+      queue_frame(frame);
+      start_frame(frame);
+      while (!(pixel_frame == frame && pixel_index >= TILE_PIXELS + 40 * kind + 10)) @(clk_drive);
+      reset_and_read(core, registers, "last tile's drain");
+      check_registers();
+    end
+
+    // At each position of a START that follows a frame with clamped pixels
+    step("rst_n at each position of a START");
+    for (int position = 0; position < 14; position++) count_reset_at_start(position, 1'b1, 1'b0);
+    step("s_axil_aresetn and both resets at positions of a START");
+    for (int position = 0; position < 14; position += 3) count_reset_at_start(position, 1'b0, 1'b1);
+    for (int position = 0; position < 14; position += 3) count_reset_at_start(position, 1'b1, 1'b1);
+    run_case_frame(TRIPLES, 1, 1, TILE_PIXELS, BAND_PASS, 64, 3, frame);
+    probe_idle(200);
+  endtask
+
   // TEST: FRAME AT THE TILE LIMIT
   localparam int PIXEL_LATENCY = 36;
   localparam int FIRST_PIXEL_LATENCY = 37;   // first frame after a reset
@@ -2361,6 +2854,7 @@
     end
     shadow_defaults();
     build_root_table();
+    build_case_tables();
     @(clk_drive);
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
     case (test_name)
@@ -2370,6 +2864,8 @@
       "core_reset": watchdog_cycles = 200000;
       "both_resets": watchdog_cycles = 200000;
       "frame": watchdog_cycles = 620000;
+      "saturation": watchdog_cycles = 700000;
+      "saturation_resets": watchdog_cycles = 200000;
       default: watchdog_cycles = 120000;
     endcase
     if (test_name != "both_resets") power_up_reset();
@@ -2385,6 +2881,8 @@
       "strips": test_strips();
       "stalls": test_stalls();
       "frame": test_frame();
+      "saturation": test_saturation();
+      "saturation_resets": test_saturation_resets();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
