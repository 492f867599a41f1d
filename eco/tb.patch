--- a/tb/daisy_dmas_tb.sv
+++ b/tb/daisy_dmas_tb.sv
@@ -1056,6 +1056,17 @@
   logic [31:0] r_waiting_data = '0;
   logic [1:0] r_waiting_response = '0;
 
+  // ACCESS ERROR FLAGS
+  // The flags follow the edges seen at the ports, so overlapping traffic needs no allowance for either
+  // value. A B response seen at a sample rose at the edge before it, so a set on the edge of a STATUS
+  // read's AR handshake is taken after that read's clear and outlives it. Checked writes hold BRESP to
+  // write_outcome, so WRITE_ERROR follows the bench's own refusals.
+  logic write_error = 1'b0;
+  logic read_error = 1'b0;
+  logic [1:0] status_flags = '0;             // {READ_ERROR, WRITE_ERROR} returned by the last STATUS read
+  longint write_error_edge = 0;              // edge at which the last SLVERR response rose
+  longint status_edge = 0;                   // edge of the last STATUS read's AR handshake
+
   always @(axil_sample) begin
     if (s_axil_aresetn !== 1'b1) begin
       if (checks_on && $realtime >= slave_quiet_from) begin
@@ -1070,7 +1081,13 @@
       r_count = 0;
       b_waiting = 1'b0;
       r_waiting = 1'b0;
+      write_error = 1'b0;
+      read_error = 1'b0;
     end else if (checks_on) begin
+      if (s_axil_bvalid === 1'b1 && !b_waiting && s_axil_bresp === SLVERR) begin
+        write_error = 1'b1;
+        write_error_edge = clk_cycle - 1;
+      end
       if (b_waiting && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_waiting_response))
         fail("BVALID or BRESP changed before the B handshake");
       if (r_waiting && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== r_waiting_data || s_axil_rresp !== r_waiting_response))
@@ -1103,6 +1120,14 @@
         count_read_before_low = count_before_low;
         count_read_before_high = count_before_high;
         ar_edge = clk_cycle + 1;
+        if (s_axil_araddr[7:2] == STATUS[7:2]) begin
+          status_flags = {read_error, write_error};
+          status_edge = ar_edge;
+          write_error = 1'b0;
+          read_error = 1'b0;
+        end else if (!mapped(s_axil_araddr)) begin
+          read_error = 1'b1;
+        end
       end
       if (s_axil_bvalid && s_axil_bready) begin
         b_count = b_count + 1;
@@ -1406,6 +1431,7 @@
     wait (checked_read_request);
     expected = read_value(checked_read_address);
     axil_read(checked_read_address, 0, data, response, lost);
+    if (checked_read_address[7:2] == STATUS[7:2]) expected[2:1] = status_flags;
     if (lost) begin
       fail($sformatf("read of %02h lost", checked_read_address));
     end else if (checked_read_address[7:2] == SATURATED[7:2]) begin
@@ -2351,7 +2377,8 @@
       data = count_seen;
     end else begin
       axil_read(STATUS, 0, data, response, lost);
-      if (lost || response !== OKAY || data[31:1] !== 0) fail($sformatf("read of STATUS answered %08h (%0d)", data, response));
+      if (lost || response !== OKAY || data[31:3] !== 0 || data[2:1] !== status_flags)
+        fail($sformatf("read of STATUS answered %08h (%0d), flags expected %02b", data, response, status_flags));
     end
     edge_taken = ar_edge;
     while (pixel_frame <= frame) @(clk_drive);
@@ -2633,6 +2660,392 @@
     probe_idle(200);
   endtask
 
+  // TEST: ACCESS ERROR FLAGS
+  // Reads STATUS and holds it to the flags that the test works out, and the bench's flags to them too
+  task automatic expect_flags(input logic write_expected, input logic read_expected, input string label);
+    logic [31:0] data;
+    logic [1:0] response;
+    logic lost;
+    axil_read(STATUS, 0, data, response, lost);
+    if (lost || response !== OKAY || data !== {29'd0, read_expected, write_expected, bench_busy})
+      fail($sformatf("%s: STATUS %08h (%0d), expected READ_ERROR %0b, WRITE_ERROR %0b and BUSY %0b", label, data,
+                     response, read_expected, write_expected, bench_busy));
+    if (status_flags !== {read_expected, write_expected})
+      fail($sformatf("%s: the bench's flags %02b disagree with the test", label, status_flags));
+  endtask
+
+  function automatic logic [7:0] other_register();
+    int index;
+    index = test_draw(13);
+    if (index >= 1) index = index + 1;
+    return register_address(index);
+  endfunction
+
+  function automatic logic [7:0] unmapped_address();
+    int choice;
+    choice = test_draw(4);
+    if (choice == 0) return 8'h1C + 8'(test_draw(4));
+    return 8'h40 + 8'(test_draw(192));
+  endfunction
+
+  // A refused write, reads of other registers, which clear nothing, then STATUS twice
+  task automatic write_refusal(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                               input string label);
+    if (write_outcome(address, data, strobe) !== SLVERR) fail($sformatf("%s: the bench expects OKAY", label));
+    write_register_full(address, data, strobe, test_draw(3), test_draw(3));
+    read_register(other_register());
+    read_register(other_register());
+    expect_flags(1'b1, 1'b0, label);
+    expect_flags(1'b0, 1'b0, {label, ", read again"});
+  endtask
+
+  task automatic read_refusal(input logic [7:0] address);
+    logic [31:0] data;
+    logic [1:0] response;
+    logic lost;
+    axil_read(address, test_draw(3), data, response, lost);
+    if (lost || response !== SLVERR || data !== 0) fail($sformatf("read of %02h answered %08h (%0d)", address, data, response));
+  endtask
+
+  // The write's BVALID and the read's AR handshake meet at sweeps of the channel delays. A set before the
+  // read's edge is returned, and one on that edge or later is kept for the next read.
+  task automatic shared_edge_sweep();
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [1:0] write_response;
+    logic lost;
+    logic write_lost;
+    longint started;
+    longint read_edge;
+    longint set_edge;
+    int shared;
+    shared = 0;
+    for (int address_delay = 0; address_delay < 3; address_delay++) begin
+      for (int read_delay = 0; read_delay < 7; read_delay++) begin
+        started = clk_cycle;
+        fork
+          axil_write(SATURATED, 32'h1, 4'hF, address_delay, 2 - address_delay, write_response, write_lost);
+          axil_read(STATUS, read_delay, data, response, lost);
+        join
+        read_edge = status_edge;
+        set_edge = write_error_edge;
+        if (write_lost || write_response !== SLVERR || lost || response !== OKAY || set_edge < started || read_edge < started) begin
+          fail($sformatf("write to SATURATED beside a STATUS read: BRESP %0d, RRESP %0d", write_response, response));
+          continue;
+        end
+        if (data !== {30'd0, set_edge < read_edge, 1'b0})
+          fail($sformatf("STATUS %08h with its AR handshake %0d cycles after BVALID rose with SLVERR", data,
+                         read_edge - set_edge));
+        if (set_edge == read_edge) shared = shared + 1;
+        expect_flags(set_edge >= read_edge, 1'b0, $sformatf("read after one with its AR handshake %0d cycles after the set",
+                                                            read_edge - set_edge));
+      end
+    end
+    $display("refused write beside a STATUS read: %0d of 21 sets on the edge of the read's AR handshake", shared);
+    if (shared == 0) fail("no refused write's BVALID rose on the edge of a STATUS read's AR handshake");
+  endtask
+
+  task automatic test_error_flags();
+    int frame;
+    int tile_words;
+    logic [31:0] data;
+    logic [1:0] response;
+    logic lost;
+
+    // Refusals while idle, and OKAY writes that set nothing
+    step("each refusal case while idle");
+    expect_flags(1'b0, 1'b0, "after the power-up reset");
+    write_register(SHIFT, 32'd7);
+    write_register(COEF0 + 8'd8, 32'hFFFF_8001);
+    write_register(CONTROL, 32'h0);
+    write_register(CONTROL, 32'hFFFF_FFFE);
+    write_register(SIGNAL_COUNT, 32'd4096);
+    expect_flags(1'b0, 1'b0, "after OKAY writes");
+    for (int i = 0; i < 4; i++) write_refusal(unmapped_address(), test_random, 4'hF, "write to an unmapped address");
+    write_refusal(8'hFC, 32'h1, 4'hF, "write to FC");
+    write_refusal(STATUS, 32'h0, 4'hF, "write to STATUS");
+    write_refusal(STATUS + 8'd2, 32'h6, 4'hF, "write to 06");
+    write_refusal(SATURATED, 32'h1, 4'hF, "write to SATURATED");
+    write_refusal(SIGNAL_COUNT, 32'd100, 4'h7, "SIGNAL_COUNT with WSTRB 7");
+    write_refusal(SHIFT, 32'd3, 4'h0, "SHIFT with WSTRB 0");
+    write_refusal(COEF0, 32'h1234, 4'h3, "COEF0 with WSTRB 3");
+    write_refusal(CONTROL, 32'h1, 4'hE, "START with WSTRB E");
+    write_refusal(SIGNAL_COUNT, 32'd0, 4'hF, "SIGNAL_COUNT 0");
+    write_refusal(SIGNAL_COUNT, 32'd4097, 4'hF, "SIGNAL_COUNT 4097");
+    write_refusal(SIGNAL_COUNT, 32'h8000_0010, 4'hF, "SIGNAL_COUNT 80000010");
+    write_refusal(SHIFT, 32'd32, 4'hF, "SHIFT 32");
+    write_refusal(STRIP_TILES, 32'd0, 4'hF, "STRIP_TILES 0");
+    write_refusal(STRIP_TILES, 32'd513, 4'hF, "STRIP_TILES 513");
+    write_refusal(FRAME_TILES, 32'd0, 4'hF, "FRAME_TILES 0");
+    write_refusal(FRAME_TILES, 32'h0001_0001, 4'hF, "FRAME_TILES 10001");
+    check_registers();
+    idle_check(50);
+
+    // Unmapped reads, each followed at once by a read of STATUS
+    step("unmapped reads");
+    for (int i = 0; i < 6; i++) begin
+      read_refusal(unmapped_address());
+      expect_flags(1'b0, 1'b1, "STATUS read straight after an unmapped read");
+      expect_flags(1'b0, 1'b0, "STATUS read again");
+    end
+    read_refusal(8'h1C);
+    write_register(8'h1C, 32'h1);
+    read_register(SATURATED);
+    for (int index = 0; index < 14; index++) if (index != 1) read_register(register_address(index));
+    expect_flags(1'b1, 1'b1, "refusals and then reads of every other register");
+
+    // Both flags, cleared by a read at any address of the STATUS word
+    read_refusal(8'h40);
+    write_register(8'h20 - 8'd4, 32'h1);
+    write_register(SHIFT, 32'd9);
+    read_register(SHIFT);
+    axil_read(STATUS + 8'd3, 0, data, response, lost);
+    if (lost || response !== OKAY || data !== 32'h6) fail($sformatf("read of 07 with both flags set answered %08h", data));
+    expect_flags(1'b0, 1'b0, "STATUS after a read of 07");
+
+    // Set at the rise of BVALID, not at the B handshake
+    step("refused write waiting for its B handshake");
+    b_ready_percent = 0;
+    fork
+      write_register(8'h44, 32'h1);
+      begin
+        wait_clk(30);
+        if (s_axil_bvalid !== 1'b1) fail("no B response waiting");
+        expect_flags(1'b1, 1'b0, "refused write waiting for its B handshake");
+        expect_flags(1'b0, 1'b0, "refused write waiting for its B handshake, read again");
+        b_ready_percent = 100;
+      end
+    join
+    expect_flags(1'b0, 1'b0, "after the B handshake");
+
+    // A set on the edge of a clear is kept
+    step("refused write and STATUS read on one edge");
+    shared_edge_sweep();
+
+    // Flags held through idle cycles
+    step("flags held through 100 idle cycles");
+    write_register(SATURATED, 32'h0);
+    wait_clk(100);
+    expect_flags(1'b1, 1'b0, "100 cycles after a refused write");
+    read_refusal(8'hA0);
+    wait_clk(101);
+    expect_flags(1'b0, 1'b1, "101 cycles after an unmapped read");
+    write_register(8'hF0, 32'h0);
+    read_refusal(8'h1C);
+    wait_clk(100);
+    expect_flags(1'b1, 1'b1, "100 cycles after both refusals");
+    wait_clk(100);
+    expect_flags(1'b0, 1'b0, "100 cycles after the clear");
+
+    // Refusals while BUSY, with reads of STATUS that clear the flags mid-frame
+    step("refusals while BUSY");
+    define_frame(49, 14, 1, 4, BAND_PASS, 0, frame);
+    configure(frame);
+    queue_frame(frame);
+    start_frame(frame);
+    write_refusal(CONTROL, 32'h1, 4'hF, "START while BUSY");
+    write_refusal(CONTROL, 32'h0, 4'hF, "CONTROL 0 while BUSY");
+    write_refusal(SIGNAL_COUNT, 32'd20, 4'hF, "SIGNAL_COUNT while BUSY");
+    write_refusal(SHIFT, 32'd3, 4'hF, "SHIFT while BUSY");
+    write_refusal(STRIP_TILES, 32'd1, 4'hF, "STRIP_TILES while BUSY");
+    write_refusal(FRAME_TILES, 32'd4, 4'hF, "FRAME_TILES while BUSY");
+    write_refusal(COEF0 + 8'(4 * test_draw(8)), 32'h0000_7FFF, 4'hF, "coefficient while BUSY");
+    read_refusal(unmapped_address());
+    expect_flags(1'b0, 1'b1, "unmapped read while BUSY");
+    check_registers();
+    wait_frame_done(frame, frame_budget(frame));
+    expect_flags(1'b0, 1'b0, "after the frame");
+
+    // Between the tiles of a full-capture frame
+    step("flags between the tiles of a full-capture frame");
+    define_frame(4096, 20, 2, 3, BAND_PASS, 0, frame);
+    configure(frame);
+    queue_frame(frame);
+    start_frame(frame);
+    tile_words = PASS_WORDS * pass_count(frame_signals[frame]);
+    for (int tile = 1; tile < 3; tile++) begin
+      while (!(delay_frame > frame || delay_index >= tile * tile_words)) @(clk_drive);
+      if (delay_frame > frame) fail("frame ended before the flags were read");
+      expect_flags(1'b0, 1'b0, $sformatf("start of tile %0d", tile));
+      write_register(SHIFT, 32'd5);
+      read_refusal(unmapped_address());
+      expect_flags(1'b1, 1'b1, $sformatf("refusals at the start of tile %0d", tile));
+      expect_flags(1'b0, 1'b0, $sformatf("refusals at the start of tile %0d, read again", tile));
+      write_register(COEF0, 32'h1);
+      while (!(delay_frame > frame || delay_index >= tile * tile_words + 500)) @(clk_drive);
+      expect_flags(1'b1, 1'b0, $sformatf("500 words into tile %0d", tile));
+    end
+    wait_frame_done(frame, frame_budget(frame));
+    probe_idle(200);
+  endtask
+
+  // TEST: ACCESS ERROR FLAGS ACROSS RESETS
+  logic refusal_traffic = 1'b0;
+
+  // Refused writes and reads only, so nothing in the traffic clears a flag. A transfer lost in
+  // s_axil_aresetn is not checked.
+  task automatic refused_writes_loop();
+    logic [1:0] response;
+    logic lost;
+    logic [7:0] address;
+    logic [31:0] data;
+    logic [3:0] strobe;
+    while (refusal_traffic) begin
+      strobe = 4'hF;
+      data = test_random;
+      case (test_draw(5))
+        0: address = unmapped_address();
+        1: address = STATUS;
+        2: address = SATURATED;
+        3: begin
+          address = SHIFT;
+          data = 32'd32 + 32'(test_draw(1000));
+        end
+        default: begin
+          address = other_register();
+          strobe = 4'(test_draw(15));
+        end
+      endcase
+      axil_write(address, data, strobe, test_draw(4), test_draw(4), response, lost);
+      if (!lost && response !== SLVERR) fail($sformatf("write %08h (strobe %h) to %02h not refused", data, strobe, address));
+    end
+  endtask
+
+  task automatic unmapped_reads_loop();
+    logic [31:0] data;
+    logic [1:0] response;
+    logic lost;
+    logic [7:0] address;
+    while (refusal_traffic) begin
+      address = (test_draw(3) == 0) ? SIGNAL_COUNT : unmapped_address();
+      axil_read(address, test_draw(4), data, response, lost);
+      if (!lost && response !== (mapped(address) ? OKAY : SLVERR))
+        fail($sformatf("read of %02h answered %0d", address, response));
+    end
+  endtask
+
+  task automatic set_both_flags();
+    write_register(unmapped_address(), 32'h1);
+    read_register(unmapped_address());
+  endtask
+
+  task automatic test_error_flag_resets();
+    int frame;
+    int refused;
+    logic core;
+    logic registers;
+    logic kept;
+    logic [1:0] response;
+    logic lost;
+    logic [31:0] value;
+
+    // Each reset alone and both at their minimum lengths, with an access in the first cycle after
+    for (int kind = 0; kind < 3; kind++) begin
+      core = kind != 1;
+      registers = kind != 0;
+      kept = !registers;
+      step($sformatf("%s while idle", reset_name(core, registers)));
+      set_both_flags();
+      @(axil_drive);
+      pulse_resets(core, registers, 4, 2);
+      expect_flags(kept, kept, $sformatf("read in the first cycle after %s", reset_name(core, registers)));
+      expect_flags(1'b0, 1'b0, $sformatf("second read after %s", reset_name(core, registers)));
+      set_both_flags();
+      @(axil_drive);
+      pulse_resets(core, registers, 4, 2);
+      write_register(SATURATED, 32'h1);
+      expect_flags(1'b1, kept, $sformatf("refused write in the first cycle after %s", reset_name(core, registers)));
+      write_register(8'h1C, 32'h1);
+      @(axil_drive);
+      pulse_resets(core, registers, 4, 2);
+      read_refusal(8'h80);
+      expect_flags(kept, 1'b1, $sformatf("unmapped read in the first cycle after %s", reset_name(core, registers)));
+      check_registers();
+    end
+
+    // In mid-frame with refused writes and unmapped reads on both channels, stopped as the reset begins
+    for (int kind = 0; kind < 3; kind++) begin
+      core = kind != 1;
+      registers = kind != 0;
+      kept = !registers;
+      step($sformatf("%s in mid-traffic", reset_name(core, registers)));
+      define_frame(30, 12, 1, 2, BAND_PASS, 0, frame);
+      configure(frame);
+      queue_frame(frame);
+      b_ready_percent = 60;
+      r_ready_percent = 60;
+      start_frame(frame);
+      refusal_traffic = 1'b1;
+      fork
+        refused_writes_loop();
+        unmapped_reads_loop();
+        begin
+          while (!(delay_frame == frame && delay_index >= PASS_WORDS + 300 + 97 * kind)) @(clk_drive);
+          wait_clk(test_draw(2));
+          if (!(write_error && read_error)) fail("the traffic made no refusal of each kind before the reset");
+          refusal_traffic = 1'b0;
+          pulse_resets(core, registers, 4, 2);
+        end
+      join
+      b_ready_percent = 100;
+      r_ready_percent = 100;
+      expect_flags(kept, kept, $sformatf("first read after %s in mid-traffic", reset_name(core, registers)));
+      expect_flags(1'b0, 1'b0, $sformatf("second read after %s in mid-traffic", reset_name(core, registers)));
+      check_registers();
+      idle_check(100);
+      define_frame(30, int'(shadow[3]), 1, 2, BAND_PASS, 0, frame);
+      queue_frame(frame);
+      configure(frame);
+      start_frame(frame);
+      wait_frame_done(frame, frame_budget(frame));
+    end
+
+    // A SHIFT write across rst_n is refused where the core is in reset as it takes effect. Negative
+    // positions issue the write after rst_n falls, so it may be accepted before the hold-off.
+    step("rst_n at each position of a register write");
+    refused = 0;
+    for (int position = -8; position < 12; position++) begin
+      value = 32'(position + 9);
+      @(axil_drive);
+      fork
+        begin
+          wait_clk((position < 0) ? -position : 0);
+          axil_write(SHIFT, value, 4'hF, 0, 0, response, lost);
+        end
+        begin
+          wait_clk((position > 0) ? position : 0);
+          pulse_resets(1'b1, 1'b0, 4, 0);
+        end
+      join
+      if (lost || !(response == OKAY || response == SLVERR))
+        fail($sformatf("write across rst_n at position %0d answered %0d", position, response));
+      if (response == OKAY) shadow[3] = value;
+      if (response == SLVERR) refused = refused + 1;
+      expect_flags(response == SLVERR, 1'b0, $sformatf("write across rst_n at position %0d", position));
+      read_register(SHIFT);
+    end
+    $display("SHIFT write across rst_n: %0d of 20 positions refused", refused);
+    if (refused == 0) fail("no write across rst_n was refused, so the core-in-reset case went untested");
+
+    // A refused write across s_axil_aresetn is lost or cleared
+    step("s_axil_aresetn and both resets at each position of a refused write");
+    for (int position = 0; position < 12; position++) begin
+      core = position % 2 == 1;
+      @(axil_drive);
+      fork
+        axil_write(8'h1C, 32'h1, 4'hF, 0, 0, response, lost);
+        begin
+          wait_clk(position);
+          pulse_resets(core, 1'b1, 4, 2);
+        end
+      join
+      expect_flags(1'b0, 1'b0, $sformatf("write across %s at position %0d", reset_name(core, 1'b1), position));
+    end
+    check_registers();
+    define_and_run(12, 8, 1, 2, BAND_PASS, 0, frame);
+    probe_idle(200);
+  endtask
+
   // TEST: FRAME AT THE TILE LIMIT
   localparam int PIXEL_LATENCY = 36;
   localparam int FIRST_PIXEL_LATENCY = 37;   // first frame after a reset
@@ -2821,8 +3234,56 @@
     $finish(0);
   endtask
 
+  // BENCH DEFAULTS
+  // A second test starts from the settings of a run of its own, with frame numbers from 0 and its
+  // draws from the run's seed, so it repeats that test run alone with the same seed. Clearing the
+  // probes does not withdraw a spare beat already offered, so a reset pulse must follow.
+  task automatic bench_defaults();
+    test_random = scramble(run_seed ^ 32'h0101_0101);
+    sample_random = scramble(run_seed ^ 32'h0202_0202);
+    delay_random = scramble(run_seed ^ 32'h0303_0303);
+    pixel_random = scramble(run_seed ^ 32'h0404_0404);
+    axil_random = scramble(run_seed ^ 32'h0505_0505);
+
+    // Frame tables
+    frames_defined = 0;
+    frames_queued = 0;
+    pixels_defined = 0;
+    count_frame = -1;
+    for (int i = 0; i < MAX_FRAMES; i++) frame_start_issued[i] = 1'b0;
+    for (int i = 0; i < PASS_RING; i++) begin
+      beat_end_key[i] = -1;
+      word_end_key[i] = -1;
+    end
+    for (int i = 0; i < MAX_TILES; i++) begin
+      tile_first_cycle[i] = 0;
+      tile_first_time[i] = 0.0;
+    end
+    next_case_set = 0;
+    next_case_step = 1;
+    next_case_limit = TILE_PIXELS;
+
+    // Stream and channel settings
+    sample_probe = 1'b0;
+    delay_probe = 1'b0;
+    sample_hold = 1'b0;
+    delay_hold = 1'b0;
+    sample_gap_percent = 0;
+    delay_gap_percent = 0;
+    sample_stalls = 0;
+    delay_stalls = 0;
+    pixel_ready_percent = 100;
+    pixel_ready_hold = 1'b0;
+    b_ready_percent = 100;
+    r_ready_percent = 100;
+    count_after_start = 1'b0;
+    latency_watch = 1'b0;
+    model_watch = 1'b0;
+  endtask
+
   // WATCHDOG
   longint watchdog_cycles = 400000;
+  string then_name;
 
   initial begin
     @(clk_drive);
@@ -2837,21 +3298,9 @@
     int seed;
     seed = 1;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name)) then_name = "";
     if ($value$plusargs("seed=%d", seed)) run_seed = 32'(seed);
-    test_random = scramble(run_seed ^ 32'h0101_0101);
-    sample_random = scramble(run_seed ^ 32'h0202_0202);
-    delay_random = scramble(run_seed ^ 32'h0303_0303);
-    pixel_random = scramble(run_seed ^ 32'h0404_0404);
-    axil_random = scramble(run_seed ^ 32'h0505_0505);
-    for (int i = 0; i < MAX_FRAMES; i++) frame_start_issued[i] = 1'b0;
-    for (int i = 0; i < PASS_RING; i++) begin
-      beat_end_key[i] = -1;
-      word_end_key[i] = -1;
-    end
-    for (int i = 0; i < MAX_TILES; i++) begin
-      tile_first_cycle[i] = 0;
-      tile_first_time[i] = 0.0;
-    end
+    bench_defaults();
     shadow_defaults();
     build_root_table();
     build_case_tables();
@@ -2866,8 +3315,15 @@
       "frame": watchdog_cycles = 620000;
       "saturation": watchdog_cycles = 700000;
       "saturation_resets": watchdog_cycles = 200000;
+      "error_flags": watchdog_cycles = 400000;
+      "error_flag_resets": watchdog_cycles = 200000;
       default: watchdog_cycles = 120000;
     endcase
+    case (then_name)
+      "error_flags": watchdog_cycles += 400000;
+      "error_flag_resets": watchdog_cycles += 200000;
+      default: ;
+    endcase
     if (test_name != "both_resets") power_up_reset();
     case (test_name)
       "workload": test_workload();
@@ -2883,8 +3339,25 @@
       "frame": test_frame();
       "saturation": test_saturation();
       "saturation_resets": test_saturation_resets();
+      "error_flags": test_error_flags();
+      "error_flag_resets": test_error_flag_resets();
       default: fail({"unknown test ", test_name});
     endcase
+
+    // SECOND TEST
+    // The bench holds twelve runs, so the flag tests follow two of them, each
+    // from the bench defaults and after a pulse of both resets.
+    if (then_name != "") begin
+      $display("then %s", then_name);
+      bench_defaults();
+      pulse_resets(1'b1, 1'b1, 4, 2);
+      wait_clk(24);
+      case (then_name)
+        "error_flags": test_error_flags();
+        "error_flag_resets": test_error_flag_resets();
+        default: fail({"unknown test ", then_name});
+      endcase
+    end
     finish_run();
   end
 
