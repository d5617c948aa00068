diff --git a/tb/triangle_setup_tb.sv b/tb/triangle_setup_tb.sv
index ac2451a..2a2d692 100644
--- a/tb/triangle_setup_tb.sv
+++ b/tb/triangle_setup_tb.sv
@@ -31,12 +31,16 @@ module triangle_setup_tb;
   localparam real EDGE_DET_ALLOWANCE = 4.76837158203125e-7;
   localparam real EDGE_FLUSH_ALLOWANCE = 7.52316384526264e-37;
 
-  // bench timing inside each cycle
-  localparam real TEST_NS = 0.05;
-  localparam real DRIVE_NS = 0.10;
+  // bench timing inside each cycle, on the core clock as a share of its period
+  localparam real TEST_FRACTION = 0.0625;
+  localparam real DRIVE_FRACTION = 0.125;
+  localparam real RESET_FRACTION = 0.25;
+
+  // ring clock
   localparam real RING_PERIOD_NS = 4.0;
   localparam real RING_START_NS = 1.291;
   localparam real RING_TEST_NS = 0.5;
+  localparam real RING_RELEASE_NS = 0.731;
   localparam real RING_DRIVE_NS = 1.0;
 
   // a vertex accepted this close before a core reset may still sit in a write buffer
@@ -48,6 +52,7 @@ module triangle_setup_tb;
   localparam int READY_RANDOM = 3;
   localparam int READY_TWO_IN_THREE = 4;
   localparam int READY_BURSTS = 5;
+  localparam int READY_COUNTED = 6;
 
   localparam int STYLE_LIST = 0;
   localparam int STYLE_STRIP = 1;
@@ -78,16 +83,25 @@ module triangle_setup_tb;
 
   // clocks
 
-  real period_ns = 0.943;
+  real period_ns = 0.0;
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
 
-  int total_ps = 943;
-  int high_ps = 471;
+  int total_ps = 0;
+  int high_ps = 0;
 
+  // The core period has no default, because the bench is run at more than one. Its ring
+  // bounds hold only while three core periods fit in one ring period.
   initial begin
-    if (!$value$plusargs("period_ns=%f", period_ns))
-      period_ns = 0.943;
+    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
+      fail("no core clock period: run the bench with +period_ns=<ns>");
+      finish_run();
+    end
+    if (3.0 * period_ns >= RING_PERIOD_NS) begin
+      fail($sformatf("+period_ns=%0g: the ring bounds need three core periods within one ring period of %0g ns",
+                     period_ns, RING_PERIOD_NS));
+      finish_run();
+    end
     total_ps = $rtoi(period_ns * 1000.0 + 0.5);
     high_ps = total_ps / 2;
     forever begin
@@ -339,7 +353,7 @@ module triangle_setup_tb;
   task automatic step(int count = 1);
     repeat (count) begin
       @(posedge clk);
-      #(TEST_NS);
+      #(TEST_FRACTION * period_ns);
     end
   endtask
 
@@ -468,6 +482,7 @@ module triangle_setup_tb;
   int ready_burst_left = 0;
   bit ready_toggle = 1'b0;
   int ready_pattern = 0;
+  int ready_beats = 0;
 
   function automatic void drive_vertex_port();
     if (!vertex_offering && vertex_requests.size() > 0) begin
@@ -513,6 +528,7 @@ module triangle_setup_tb;
         ready_pattern = (ready_pattern + 1) % 3;
         pln_ready = ready_pattern != 2;
       end
+      READY_COUNTED: pln_ready = ready_beats > 0;
       READY_BURSTS: begin
         if (ready_burst_left == 0) begin
           ready_burst_left = 1 + random_below(40);
@@ -527,7 +543,7 @@ module triangle_setup_tb;
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
-    #(DRIVE_NS);
+    #(DRIVE_FRACTION * period_ns);
     if (auto_drive) begin
       drive_vertex_port();
       drive_command_port();
@@ -1243,6 +1259,60 @@ module triangle_setup_tb;
     return current_beat != 0;
   endfunction
 
+  // engine busy (STATUS bit 1) as the ports show it
+
+  localparam int BUSY_SET = 0;
+  localparam int BUSY_CLEAR = 1;
+  localparam int BUSY_EITHER = 2;
+  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
+
+  // the first round after a ring reset ends well within this many ring cycles of the rise
+  localparam int RING_CLEAR_CYCLES = 12;
+
+  typedef struct {
+    longint data_edge;
+    logic busy;
+    string situation;
+  } status_read_t;
+
+  typedef struct {
+    bit core;
+    realtime fell;
+    realtime rose;
+    longint fell_cycle;
+    longint rose_cycle;
+  } reset_span_t;
+
+  status_read_t status_reads [$];
+  reset_span_t reset_spans [$];
+  longint core_flushes [$];
+  bit lost_sent [int];
+  string status_situation = "other";
+  string situations [$];
+  int situation_set [string];
+  int situation_clear [string];
+  int situation_either [string];
+  int busy_set_reads = 0;
+  int busy_clear_reads = 0;
+  int busy_either_reads = 0;
+  int ring_clear_reads = 0;
+  longint busy_from [];
+  longint busy_sure [];
+  longint busy_maybe [];
+
+  function automatic bit surely_sent(Expected entry);
+    bit sent;
+    sent = 1'b0;
+    foreach (entry.alternatives[a]) begin
+      if (!tag_allowed(entry.alternatives[a].tag))
+        continue;
+      if (entry.alternatives[a].result.reason != 3'(REASON_SENT))
+        return 1'b0;
+      sent = 1'b1;
+    end
+    return sent;
+  endfunction
+
   // core reset as seen from the ports
 
   localparam int RESET_RUNNING = 0;
@@ -1435,6 +1505,12 @@ module triangle_setup_tb;
 
   function automatic void flush_core();
     command_record_t record;
+    core_flushes.push_back(core_reset_fell);
+    foreach (expected[e])
+      if (surely_sent(expected[e]))
+        lost_sent[expected[e].index] = 1'b1;
+    if (current_beat != 0)
+      lost_sent[current.index] = 1'b1;
     triangles_lost += expected.size() + (current_beat != 0 ? 1 : 0);
     for (int j = oldest_open; j < commands_transferred; j++)
       if (records.exists(j) && records[j].fate == FATE_OPEN) begin
@@ -1610,8 +1686,11 @@ module triangle_setup_tb;
       beat_offered = cycle;
     if (!pln_ready)
       last_ready_low = cycle;
-    if (pln_valid && pln_ready)
+    if (pln_valid && pln_ready) begin
+      if (ready_beats > 0)
+        ready_beats--;
       take_beat(pln_data, pln_external, beat_offered);
+    end
     beat_waiting = pln_valid && !pln_ready;
     held_data = pln_data;
     held_external = pln_external;
@@ -1642,7 +1721,16 @@ module triangle_setup_tb;
   localparam logic [7:0] CULLED_FACING = 8'h09;
   localparam logic [7:0] REVISION = 8'h0A;
 
-  localparam logic [15:0] REVISION_VALUE = 16'h1200;
+`ifdef REVISION_VALUE
+  localparam logic [15:0] REVISION_VALUE = `REVISION_VALUE;
+`else
+  localparam logic [15:0] REVISION_VALUE = 16'h0000;
+
+  initial begin
+    fail("no expected REVISION value: build the bench with the define REVISION_VALUE");
+    finish_run();
+  end
+`endif
 
   class RingTransaction;
     int id;
@@ -1655,6 +1743,7 @@ module triangle_setup_tb;
     bit dropped;
     logic [15:0] header_out;
     logic [15:0] value;
+    string situation;
   endclass
 
   typedef struct {
@@ -1754,7 +1843,7 @@ module triangle_setup_tb;
         fail($sformatf("ring read of CONTROL gave %h, expected %h", value, 16'(ring_control)));
       LIMIT: if (value != 16'(ring_limit))
         fail($sformatf("ring read of LIMIT gave %h, expected %h", value, 16'(ring_limit)));
-      STATUS: if (value[15:1] != 0)
+      STATUS: if (value[15:2] != 0)
         fail($sformatf("ring read of STATUS gave %h, unused bits must read 0", value));
       SIZE: begin
         if (value[15:8] != 0 || value[3:0] < 4 || value[3:0] > 8 || value[7:4] != 4'((39 + value[3:0] - 1) / value[3:0]))
@@ -1791,6 +1880,8 @@ module triangle_setup_tb;
       ring_after_header = 1'b0;
       if (ring_serving && !ring_serving_write) begin
         check_register_read(ring_address, seen);
+        if (ring_address == STATUS)
+          note_status_read(ring_header_tag, seen);
         complete_ring(ring_header_tag, 1'b1, 1'b0, 16'd0, seen);
       end else begin
         if (seen != word)
@@ -1865,6 +1956,7 @@ module triangle_setup_tb;
     transaction.id = ring_next_id++;
     transaction.header = {1'b1, write, done, 5'(hops), address};
     transaction.word = word;
+    transaction.situation = status_situation;
     transaction.header_edge = -1;
     transaction.data_edge = -1;
     ring_open[transaction.id] = transaction;
@@ -1939,6 +2031,284 @@ module triangle_setup_tb;
     fail("STATUS bit 0 stayed 1: a configuration write did not reach the core clock");
   endtask
 
+  // engine busy windows
+
+  // both resets are held from power-up
+  initial begin
+    reset_span_t span;
+    span.core = 1'b1;
+    span.fell = 0.0;
+    span.rose = -1.0;
+    span.fell_cycle = -10;
+    span.rose_cycle = -1;
+    reset_spans.push_back(span);
+    span.core = 1'b0;
+    reset_spans.push_back(span);
+  end
+
+  function automatic void open_reset_span(bit core);
+    reset_span_t span;
+    span.core = core;
+    span.fell = $realtime;
+    span.rose = -1.0;
+    span.fell_cycle = cycle;
+    span.rose_cycle = -1;
+    reset_spans.push_back(span);
+  endfunction
+
+  function automatic void close_reset_span(bit core);
+    for (int k = reset_spans.size() - 1; k >= 0; k--)
+      if (reset_spans[k].core == core) begin
+        if (reset_spans[k].rose < 0.0) begin
+          reset_spans[k].rose = $realtime;
+          reset_spans[k].rose_cycle = cycle;
+        end
+        return;
+      end
+  endfunction
+
+  always @(negedge rst_n)
+    open_reset_span(1'b1);
+
+  always @(posedge rst_n)
+    close_reset_span(1'b1);
+
+  always @(negedge ring_rst_n)
+    open_reset_span(1'b0);
+
+  always @(posedge ring_rst_n)
+    close_reset_span(1'b0);
+
+  function automatic void note_status_read(int tag, logic [15:0] value);
+    status_read_t read;
+    if (tag < 0 || !ring_open.exists(tag))
+      return;
+    read.data_edge = ring_open[tag].data_edge;
+    read.busy = value[1];
+    read.situation = ring_open[tag].situation;
+    status_reads.push_back(read);
+  endfunction
+
+  // the first rising edge of clk at or after the moment
+  function automatic longint first_core_edge(realtime moment);
+    longint number;
+    number = longint'((moment - core_edge_time(1)) * 1000.0 / real'(total_ps)) + 1;
+    if (number < 1)
+      number = 1;
+    while (core_edge_time(number) < moment)
+      number++;
+    while (number > 1 && core_edge_time(number - 1) >= moment)
+      number--;
+    return number;
+  endfunction
+
+  // First, last sure and last possible clk edge at which each command is busy. A culled
+  // triangle of unknown issue may leave R cycles after its earliest issue, and a core reset
+  // ends every command at the last edge before the core logic is reset.
+  function automatic void busy_spans();
+    command_record_t record;
+    longint flush_to;
+    longint early;
+    busy_from = new[commands_transferred];
+    busy_sure = new[commands_transferred];
+    busy_maybe = new[commands_transferred];
+    for (int j = 0; j < commands_transferred; j++) begin
+      busy_from[j] = NEVER;
+      busy_sure[j] = -1;
+      busy_maybe[j] = -1;
+      if (!records.exists(j))
+        continue;
+      record = records[j];
+      flush_to = NEVER;
+      for (int k = 0; k < core_flushes.size(); k++)
+        if (core_flushes[k] + READY_CLOSE_EDGES - 1 >= record.accepted) begin
+          flush_to = core_flushes[k] + READY_CLOSE_EDGES;
+          break;
+        end
+      early = record.accepted + result_offset + 2;
+      if (early > flush_to)
+        early = flush_to;
+      busy_from[j] = record.accepted + 2;
+      case (record.fate)
+        FATE_SENT: begin
+          busy_sure[j] = record.closed >= 0 ? record.closed + 1 : early;
+          busy_maybe[j] = record.closed >= 0 ? record.closed + 1 : flush_to;
+        end
+        FATE_CULLED: begin
+          if (record.issue >= 0) begin
+            busy_sure[j] = record.issue + result_offset + 1;
+            busy_maybe[j] = busy_sure[j];
+          end else begin
+            busy_sure[j] = early;
+            busy_maybe[j] = record.closed >= 0 ? record.closed + 1 : flush_to;
+          end
+        end
+        FATE_LOST: begin
+          busy_sure[j] = lost_sent.exists(j) ? flush_to : early;
+          busy_maybe[j] = flush_to;
+        end
+        default: begin
+          busy_sure[j] = early < cycle ? early : cycle;
+          busy_maybe[j] = flush_to;
+        end
+      endcase
+    end
+  endfunction
+
+  // A window that meets a core reset reaches back to before it, because the snapshot is held
+  // through the reset, and no capture falls while the core logic is reset. Near a ring reset
+  // the cleared snapshot may be read.
+  function automatic void judge_status_read(status_read_t read);
+    realtime span;
+    realtime starts;
+    realtime ends;
+    realtime stop;
+    longint first_edge;
+    longint last_edge;
+    longint low;
+    longint high;
+    bit zero_allowed;
+    bit any_possible;
+    bit all_sure;
+    bit none_maybe;
+    bit possible [];
+    bit sure [];
+    bit maybe [];
+    int category;
+
+    span = real'(HANDSHAKE_COUNT_CYCLES + 1) * RING_PERIOD_NS;
+    starts = ring_edge_time(read.data_edge - HANDSHAKE_COUNT_CYCLES);
+    ends = ring_edge_time(read.data_edge + 1);
+    for (int k = reset_spans.size() - 1; k >= 0; k--) begin
+      if (!reset_spans[k].core)
+        continue;
+      stop = reset_spans[k].rose < 0.0 ? ends : core_edge_time(reset_spans[k].rose_cycle + READY_OPEN_EDGES + 1) + span;
+      if (stop >= starts && reset_spans[k].fell - span < starts)
+        starts = reset_spans[k].fell - span;
+    end
+    zero_allowed = 1'b0;
+    foreach (reset_spans[k]) begin
+      if (reset_spans[k].core)
+        continue;
+      stop = reset_spans[k].rose < 0.0 ? ends : reset_spans[k].rose + real'(RING_CLEAR_CYCLES) * RING_PERIOD_NS;
+      if (reset_spans[k].fell <= ends && stop >= starts)
+        zero_allowed = 1'b1;
+    end
+
+    first_edge = first_core_edge(starts);
+    last_edge = first_core_edge(ends) - 1;
+    possible = new[last_edge - first_edge + 1];
+    sure = new[last_edge - first_edge + 1];
+    maybe = new[last_edge - first_edge + 1];
+    foreach (possible[n]) begin
+      possible[n] = 1'b1;
+      sure[n] = 1'b0;
+      maybe[n] = 1'b0;
+    end
+    foreach (reset_spans[k]) begin
+      if (!reset_spans[k].core)
+        continue;
+      low = reset_spans[k].fell_cycle + READY_CLOSE_EDGES + 1;
+      high = reset_spans[k].rose_cycle < 0 ? NEVER : reset_spans[k].rose_cycle + READY_OPEN_EDGES;
+      for (longint n = low > first_edge ? low : first_edge; n <= high && n <= last_edge; n++)
+        possible[n - first_edge] = 1'b0;
+    end
+    foreach (busy_from[j]) begin
+      if (busy_from[j] > last_edge || busy_maybe[j] < first_edge)
+        continue;
+      low = busy_from[j] > first_edge ? busy_from[j] : first_edge;
+      for (longint n = low; n <= busy_maybe[j] && n <= last_edge; n++) begin
+        maybe[n - first_edge] = 1'b1;
+        if (n <= busy_sure[j])
+          sure[n - first_edge] = 1'b1;
+      end
+    end
+
+    any_possible = 1'b0;
+    all_sure = 1'b1;
+    none_maybe = 1'b1;
+    foreach (possible[n]) begin
+      if (!possible[n])
+        continue;
+      any_possible = 1'b1;
+      if (!sure[n])
+        all_sure = 1'b0;
+      if (maybe[n])
+        none_maybe = 1'b0;
+    end
+
+    if (any_possible && none_maybe)
+      category = BUSY_CLEAR;
+    else if (any_possible && all_sure && !zero_allowed)
+      category = BUSY_SET;
+    else
+      category = BUSY_EITHER;
+    if (category == BUSY_CLEAR && read.busy !== 1'b0)
+      fail($sformatf("STATUS read with its data word at ring edge %0d (%s): BUSY reads %b, the engine was idle at every clk edge from %0d to %0d",
+                     read.data_edge, read.situation, read.busy, first_edge, last_edge));
+    if (category == BUSY_SET && read.busy !== 1'b1)
+      fail($sformatf("STATUS read with its data word at ring edge %0d (%s): BUSY reads %b, the engine was busy at every clk edge from %0d to %0d",
+                     read.data_edge, read.situation, read.busy, first_edge, last_edge));
+
+    if (!situation_set.exists(read.situation)) begin
+      situations.push_back(read.situation);
+      situation_set[read.situation] = 0;
+      situation_clear[read.situation] = 0;
+      situation_either[read.situation] = 0;
+    end
+    case (category)
+      BUSY_SET: begin
+        busy_set_reads++;
+        situation_set[read.situation]++;
+      end
+      BUSY_CLEAR: begin
+        busy_clear_reads++;
+        situation_clear[read.situation]++;
+      end
+      default: begin
+        busy_either_reads++;
+        situation_either[read.situation]++;
+      end
+    endcase
+  endfunction
+
+  // reads are judged once the fate of every command before them is known
+  function automatic void judge_status_reads();
+    if (status_reads.size() == 0)
+      return;
+    busy_spans();
+    foreach (status_reads[n])
+      judge_status_read(status_reads[n]);
+    status_reads.delete();
+  endfunction
+
+  function automatic void report_status_reads();
+    bit required;
+    judge_status_reads();
+    foreach (situations[n])
+      note($sformatf("STATUS BUSY, %s: %0d reads busy throughout, %0d idle throughout, %0d either", situations[n],
+                     situation_set[situations[n]], situation_clear[situations[n]], situation_either[situations[n]]));
+    note($sformatf("STATUS BUSY: %0d reads busy throughout, %0d idle throughout, %0d either, %0d inside the clear after a ring reset",
+                   busy_set_reads, busy_clear_reads, busy_either_reads, ring_clear_reads));
+    required = test_name == "backpressure" || test_name == "core_reset" || test_name == "ring_reset" || test_name == "config";
+    if (required && (busy_set_reads == 0 || busy_clear_reads == 0))
+      fail($sformatf("STATUS BUSY was read in %0d windows busy throughout and %0d idle throughout, each must have one",
+                     busy_set_reads, busy_clear_reads));
+    if (test_name == "ring_reset" && ring_clear_reads == 0)
+      fail("no counter was read between a ring reset and the first round after it, with a count before the reset");
+  endfunction
+
+  // STATUS reads with a fixed data word, which draw nothing from the stimulus stream
+  task automatic poll_status(string situation, int count = 2);
+    logic [15:0] value;
+    string saved;
+    saved = status_situation;
+    status_situation = situation;
+    repeat (count)
+      ring_read_word(STATUS, 16'hFFFF, value);
+    status_situation = saved;
+  endtask
+
   // configuration changes, as the producer and the scoreboard follow them
 
   function automatic bit ambiguous_outstanding();
@@ -2243,6 +2613,7 @@ module triangle_setup_tb;
     end
     note($sformatf("%s: counters sent %0d external %0d non-finite %0d behind %0d degenerate %0d facing %0d", where,
                    count_sent, count_external, count_nonfinite, count_behind, count_degenerate, count_facing));
+    judge_status_reads();
   endtask
 
   // start and end of every run
@@ -2273,7 +2644,15 @@ module triangle_setup_tb;
     checking = 1'b1;
     ring_checking = 1'b1;
     repeat (28) @(posedge clk);
-    #(0.317);
+
+    // The ring reset ends before the ring driver moves in its ring cycle, so that the words
+    // of the first packet below fall in the dropped edges whatever the core period.
+    if ($realtime < ring_edge_time(ring_edges) + RING_RELEASE_NS) begin
+      #(ring_edge_time(ring_edges) + RING_RELEASE_NS - $realtime);
+    end else begin
+      @(posedge ring_clk);
+      #(RING_RELEASE_NS);
+    end
     ring_rst_n = 1'b1;
 
     // REVISION back to back from the first ring edge after the rise; the words of the
@@ -2281,7 +2660,7 @@ module triangle_setup_tb;
     foreach (after_ring_reset[n])
       after_ring_reset[n] = queue_revision_read();
     repeat (7) @(posedge clk);
-    #(0.213);
+    #(RESET_FRACTION * period_ns);
     rst_n = 1'b1;
     step();
 
@@ -2440,9 +2819,282 @@ module triangle_setup_tb;
     end
     vertex_gap_percent = 0;
     command_gap_percent = 0;
+    busy_segments();
+    busy_sweep();
     check_counters("back-pressure");
   endtask
 
+  // STATUS BUSY under a pln_ready stall, after the drain, in a stream of culled triangles and
+  // with a lone triangle's third beat left in the port register
+  task automatic busy_segments();
+    logic [2:0][127:0] content;
+    setup_result_t probe;
+    RingTransaction read;
+    int waited;
+
+    wait_idle();
+    ready_mode = READY_LOW;
+    for (int n = 0; n < 60; n++)
+      push_triangle(STYLE_LIST, KIND_NORMAL);
+    wait_ports_empty();
+    ring_step(HANDSHAKE_COUNT_CYCLES + 3);
+    poll_status("pln_ready low, plane buffer holding triangles", 3);
+    wait_idle();
+    ring_step(HANDSHAKE_COUNT_CYCLES + 2);
+    poll_status("drained", 3);
+
+    for (int n = 0; n < 150; n++) begin
+      push_triangle(STYLE_LIST, KIND_DEGENERATE);
+      if (n >= 40 && n % 20 == 0) begin
+        read = queue_packet(1'b0, STATUS, 16'hFFFF);
+        read.situation = "culled triangles alone";
+      end
+    end
+    wait_idle();
+    ring_step(HANDSHAKE_COUNT_CYCLES + 2);
+    poll_status("after the culled triangles");
+
+    // the first two beats are taken once the FIFO holds the other two, then pln_ready stays low
+    ready_mode = READY_LOW;
+    do begin
+      content = source.make_triangle(KIND_NORMAL);
+      probe = setup_triangle(content, config_now[1:0], config_now[2]);
+    end while (probe.reason != 3'(REASON_SENT));
+    push_content(content);
+    waited = 0;
+    while (!pln_valid && waited < 1000) begin
+      step();
+      waited++;
+    end
+    if (!pln_valid)
+      fail("bench: the lone triangle offered no beat");
+    step(8);
+    ready_beats = 2;
+    ready_mode = READY_COUNTED;
+    while (ready_beats > 0)
+      step();
+    ring_step(HANDSHAKE_COUNT_CYCLES + 3);
+    poll_status("third beat in the port register");
+    if (current_beat != 2 || !pln_valid)
+      fail("bench: the lone triangle's third beat was not left in the port register");
+    wait_idle();
+    ring_step(HANDSHAKE_COUNT_CYCLES + 2);
+    poll_status("after the third beat");
+  endtask
+
+  // BUSY from the transfer on: a lone sent triangle, transferred in frame phase 0 so that it
+  // waits I cycles for its issue, is moved one core cycle at a time against the snapshot that
+  // one STATUS read returns
+
+  localparam int ROUND_CYCLES = 6;
+  localparam int HALF_ROUND_CYCLES = 3;
+  localparam int CAPTURE_EDGES = 3;
+
+  // Where a round of six ring cycles is close to a whole number of frames, the snapshots
+  // fall in a few frame phases only. Offsets that need another phase are left after this
+  // many rounds.
+  localparam int SWEEP_ROUNDS = 64;
+
+  // A ring edge at which a handshake round ends, from STATUS bit 0 after a LIMIT write of
+  // the value it holds. The bit clears at the end of the first round that starts two or more
+  // edges after the write's data word. Reads fall on every second edge, so a second pass on
+  // edges of the other parity fixes the edge.
+  task automatic find_round_end(output longint round_end);
+    RingTransaction write;
+    RingTransaction reads [6];
+    longint cleared [2];
+    longint written;
+    int agreeing;
+    for (int pass = 0; pass < 2; pass++) begin
+      ring_step();
+      if (ring_words.size() > 0) begin
+        fail("bench: the ring was not idle for the round search");
+        round_end = -1;
+        return;
+      end
+      written = ring_edges + 2;
+      write = queue_packet(1'b1, LIMIT, 16'(ring_limit));
+      if (pass == 1 && (written + 2 - cleared[0]) % 2 == 0) begin
+        ring_words.push_back(16'd0);
+        ring_word_tags.push_back(-1);
+      end
+      foreach (reads[n]) begin
+        reads[n] = queue_packet(1'b0, STATUS, 16'hFFFF);
+        reads[n].situation = "round search";
+      end
+      wait_ring(reads[5]);
+      if (write.data_edge != written || !write.served)
+        fail("bench: the LIMIT write of the round search was not placed");
+      cleared[pass] = -1;
+      foreach (reads[n])
+        if (cleared[pass] < 0 && reads[n].served && !reads[n].value[0])
+          cleared[pass] = reads[n].data_edge;
+      if (!reads[0].served || !reads[0].value[0] || cleared[pass] < 0) begin
+        fail($sformatf("STATUS bit 0 after a LIMIT write read %b at ring edge %0d and cleared at %0d", reads[0].value[0],
+                       reads[0].data_edge - written, cleared[pass] - written));
+        round_end = -1;
+        return;
+      end
+    end
+
+    // the end is at the first clear read or the edge before it, in both passes
+    agreeing = 0;
+    round_end = -1;
+    for (longint candidate = cleared[1] - 1; candidate <= cleared[1]; candidate++)
+      for (longint other = cleared[0] - 1; other <= cleared[0]; other++)
+        if ((candidate - other) % ROUND_CYCLES == 0) begin
+          agreeing++;
+          round_end = candidate;
+        end
+    if (agreeing != 1) begin
+      fail($sformatf("STATUS bit 0 cleared at ring edges %0d and %0d, which no single round of %0d edges explains",
+                     cleared[0], cleared[1], ROUND_CYCLES));
+      round_end = -1;
+    end
+  endtask
+
+  task automatic busy_sweep();
+    logic [2:0][127:0] content;
+    setup_result_t probe;
+    logic [26:0] slots;
+    longint round_end;
+    longint request_edge;
+    longint capture;
+    longint transfer_at;
+    longint previous_closed;
+    int planned;
+    int first_offset;
+    int last_offset;
+    int offsets [$];
+    int chosen;
+    int offset;
+    int index;
+    int waited;
+    int rounds;
+    int lifetime;
+    int count;
+    int placed;
+    int in_wait;
+    bit read_busy;
+    RingTransaction read;
+
+    wait_idle();
+    do begin
+      content = source.make_triangle(KIND_NORMAL);
+      probe = setup_triangle(content, config_now[1:0], config_now[2]);
+    end while (probe.reason != 3'(REASON_SENT));
+    push_content(content);
+    wait_idle(20);
+    slots = records[commands_transferred - 1].slots;
+    previous_closed = records[commands_transferred - 1].closed;
+    find_round_end(round_end);
+    if (round_end < 0)
+      return;
+
+    // transfer offsets before the capture, two beyond the command's life at each end
+    planned = expected_latency + 2;
+    first_offset = -1;
+    last_offset = planned + 3;
+    for (int n = first_offset; n <= last_offset; n++)
+      offsets.push_back(n);
+    count = 0;
+    placed = 0;
+    in_wait = 0;
+    lifetime = -1;
+
+    while (offsets.size() > 0) begin
+      // The request of a round rises three ring edges before its end, and the core captures
+      // at its third edge after that. A round whose request edge meets a core edge is skipped.
+      // The first round that captures after the last command has ended is taken, with the
+      // largest offset left whose transfer falls in frame phase 0 after that end.
+      chosen = -1;
+      rounds = 0;
+      while (chosen < 0 && rounds < SWEEP_ROUNDS) begin
+        round_end += ROUND_CYCLES;
+        if (ring_edge_time(round_end - 2) <= $realtime)
+          continue;
+        request_edge = round_end - HALF_ROUND_CYCLES;
+        capture = first_core_edge(ring_edge_time(request_edge));
+        if (core_edge_time(capture) - ring_edge_time(request_edge) < 0.001
+            || ring_edge_time(request_edge) - core_edge_time(capture - 1) < 0.001)
+          continue;
+        capture += CAPTURE_EDGES - 1;
+        if (capture < previous_closed + 2)
+          continue;
+        rounds++;
+        foreach (offsets[n]) begin
+          transfer_at = capture - offsets[n];
+          if (transfer_at < cycle + 4 || transfer_at < previous_closed + 3 || frame_phase(transfer_at) != 0)
+            continue;
+          if (chosen < 0 || offsets[n] > offsets[chosen])
+            chosen = n;
+        end
+      end
+      if (chosen < 0)
+        break;
+      offset = offsets[chosen];
+      offsets.delete(chosen);
+      transfer_at = capture - offset;
+
+      index = commands_transferred;
+      push_indexed(int'(slots[8:0]), int'(slots[17:9]), int'(slots[26:18]), transfer_at);
+      while (ring_edges < round_end - 1)
+        ring_step();
+      if (ring_edges != round_end - 1 || ring_words.size() > 0) begin
+        fail("bench: the STATUS read of the busy sweep could not be placed");
+        return;
+      end
+      read = queue_packet(1'b0, STATUS, 16'hFFFF);
+      read.situation = "one command swept across a snapshot";
+      wait_ring(read);
+      if (read.data_edge != round_end + 1) begin
+        fail("bench: the STATUS read of the busy sweep was not sampled at its planned edge");
+        return;
+      end
+
+      waited = 0;
+      while (!records.exists(index) || records[index].closed < 0) begin
+        step();
+        waited++;
+        if (waited == 2000) begin
+          fail($sformatf("busy sweep: command %0d sent no third beat", index));
+          return;
+        end
+      end
+      if (records[index].accepted != transfer_at)
+        fail($sformatf("busy sweep: command %0d was transferred in cycle %0d, planned in %0d", index,
+                       records[index].accepted, transfer_at));
+      previous_closed = records[index].closed;
+
+      // Busy from the edge after the transfer to the edge of the third beat's transfer. A
+      // synchronizer that goes metastable may move the capture one core edge later, so the
+      // first and the last offset of the span may read either value.
+      lifetime = int'(records[index].closed - records[index].accepted);
+      read_busy = read.value[1];
+      placed++;
+      if (read_busy)
+        count++;
+      if (offset >= 2 && offset <= interval + 1)
+        in_wait++;
+      if (offset >= 2 && offset <= lifetime && !read_busy)
+        fail($sformatf("busy sweep: BUSY reads 0 in the snapshot taken %0d core cycles after the transfer, %0d before the third beat",
+                       offset - 1, lifetime + 1 - offset));
+      if (offset <= 0 && read_busy)
+        fail($sformatf("busy sweep: BUSY reads 1 in the snapshot taken %0d core cycles before the transfer", 1 - offset));
+      if (offset >= lifetime + 2 && read_busy)
+        fail($sformatf("busy sweep: BUSY reads 1 in the snapshot taken %0d core cycles after the third beat",
+                       offset - lifetime - 1));
+    end
+
+    note($sformatf("busy sweep: BUSY read 1 at %0d of %0d transfer offsets (%0d to %0d), the command lived %0d cycles, %0d offsets left",
+                   count, placed, first_offset, last_offset, lifetime, offsets.size()));
+    if (in_wait == 0)
+      fail("busy sweep: no snapshot fell between a transfer and its issue");
+    else if (offsets.size() == 0 && (count < lifetime - 1 || count > lifetime + 1))
+      fail($sformatf("busy sweep: BUSY read 1 at %0d offsets of the transfer, the command lived %0d cycles", count,
+                     lifetime));
+  endtask
+
   // special values and every cull reason
 
   localparam int SPECIAL_TRIANGLES = 37;
@@ -2597,13 +3249,16 @@ module triangle_setup_tb;
     logic [15:0] again;
     RingTransaction transaction;
     RingTransaction revision;
+    RingTransaction status;
     longint fell;
-    #(0.05 + 0.003 * random_below(100));
+    #(period_ns * (0.05 + 0.003 * random_below(100)));
     rst_n = 1'b0;
     fell = cycle;
     if (probe_ring) begin
-      // the ring node keeps its registers and its last snapshot of the counters
+      // the ring node keeps its registers and its last snapshot of the counters and BUSY
       revision = queue_revision_read();
+      status = queue_packet(1'b0, STATUS, 16'hFFFF);
+      status.situation = "during a core reset";
       ring_read(CONTROL, value);
       check_revision_reply(revision, "during a core reset");
       if (value != 16'(ring_control))
@@ -2619,7 +3274,7 @@ module triangle_setup_tb;
     end
     while (cycle - fell < hold_cycles)
       step();
-    #(0.05 + 0.003 * random_below(100));
+    #(period_ns * (0.05 + 0.003 * random_below(100)));
     rst_n = 1'b1;
     // an access on the ring in its first cycle after the core reset ends
     transaction = queue_packet(1'b0, CONTROL, 16'(random32()));
@@ -2658,6 +3313,7 @@ module triangle_setup_tb;
 
     // in full traffic
     step(600);
+    poll_status("traffic");
     hold_both_ports();
     core_reset_pulse(12, 1'b1);
     step(500);
@@ -2713,9 +3369,31 @@ module triangle_setup_tb;
                      first_cycle_vertices, first_cycle_commands));
     note($sformatf("first-cycle transfers after core resets: %0d vertices, %0d commands, %0d beats",
                    first_cycle_vertices, first_cycle_commands, first_cycle_beats));
+
+    // a reset in traffic with nothing sent after it, then one with the engine idle, each read
+    // once the window has left the reset
+    require_first_transfers = 1'b0;
+    ready_mode = READY_RANDOM;
+    start_traffic(KIND_MIXED);
+    step(400);
+    stop_traffic();
+    wait_ports_empty();
+    core_reset_pulse(20, 1'b1);
+    ring_step(2 * HANDSHAKE_COUNT_CYCLES + 4);
+    poll_status("after a core reset, nothing sent");
+    wait_idle();
+    poll_status("idle");
+    core_reset_pulse(20, 1'b1);
+    ring_step(2 * HANDSHAKE_COUNT_CYCLES + 4);
+    poll_status("idle after a core reset");
+    check_counters("after core resets with nothing sent after them");
   endtask
 
-  task automatic ring_reset_pulse(int hold_edges, bit revision_first);
+  localparam int FIRST_CONTROL = 0;
+  localparam int FIRST_REVISION = 1;
+  localparam int FIRST_COUNTERS = 2;
+
+  task automatic ring_reset_pulse(int hold_edges, int first_read);
     RingTransaction during;
     RingTransaction early;
     RingTransaction first;
@@ -2723,9 +3401,14 @@ module triangle_setup_tb;
     RingTransaction revision;
     RingTransaction second;
     RingTransaction status;
+    RingTransaction counter;
+    RingTransaction cleared;
+    logic [15:0] sent_before;
     int commands_before;
     int polls;
     realtime fell;
+    if (first_read == FIRST_COUNTERS)
+      ring_read_word(SENT, 16'hFFFF, sent_before);
     begin_config_change(3'b000);
     if (DEFAULT_LIMIT > producer_limit)
       producer_limit = DEFAULT_LIMIT;
@@ -2745,16 +3428,24 @@ module triangle_setup_tb;
     ring_rst_n = 1'b1;
 
     // from the first edge after the rise: two words dropped, then the first word taken,
-    // a read of CONTROL or of REVISION
+    // a read of CONTROL, of REVISION or of SENT and STATUS, both served before the first
+    // round after the reset can end
     early = queue_packet(1'b0, CONTROL, 16'(random32()));
-    if (revision_first) begin
+    if (first_read == FIRST_COUNTERS) begin
+      counter = queue_packet(1'b0, SENT, 16'hFFFF);
+      cleared = queue_packet(1'b0, STATUS, 16'hFFFF);
+      cleared.situation = "first packets after a ring reset";
+      first = counter;
+    end
+    if (first_read == FIRST_REVISION) begin
       revision = queue_revision_read();
       control = queue_packet(1'b0, CONTROL, 16'(random32()));
       first = revision;
     end else begin
       control = queue_packet(1'b0, CONTROL, 16'(random32()));
       revision = queue_revision_read();
-      first = control;
+      if (first_read == FIRST_CONTROL)
+        first = control;
     end
     second = queue_packet(1'b0, LIMIT, 16'(random32()));
     wait_ring(second);
@@ -2771,9 +3462,20 @@ module triangle_setup_tb;
     check_revision_reply(revision, "after a ring reset");
     if (!second.served || second.value != 16'(DEFAULT_LIMIT))
       fail($sformatf("LIMIT read after the ring reset gave %h", second.value));
-    if (commands_transferred == commands_before)
+    if (traffic_on && commands_transferred == commands_before)
       fail("no command was accepted while the ring was in reset");
 
+    // the snapshot is cleared, so counters and BUSY read 0 until the first round ends
+    if (first_read == FIRST_COUNTERS) begin
+      if (cleared.header_edge != counter.data_edge + 1)
+        fail("bench: the STATUS read did not follow the SENT read directly");
+      if (!counter.served || !cleared.served || counter.value != 16'd0 || cleared.value != 16'h0001)
+        fail($sformatf("SENT and STATUS as the first packets after a ring reset read %h and %h, expected 0000 and 0001 (SENT was %0d before)",
+                       counter.value, cleared.value, sent_before));
+      if (sent_before != 16'd0)
+        ring_clear_reads++;
+    end
+
     // the core keeps its configuration until the first round after the reset
     polls = 0;
     status = queue_packet(1'b0, STATUS, 16'(random32()));
@@ -2802,7 +3504,8 @@ module triangle_setup_tb;
     start_traffic(KIND_MIXED);
 
     step(500);
-    ring_reset_pulse(6, 1'b0);
+    poll_status("traffic");
+    ring_reset_pulse(6, FIRST_CONTROL);
     ring_read(LIMIT, value);
     if (value != 16'(DEFAULT_LIMIT))
       fail($sformatf("LIMIT reads %0d after a ring reset", value));
@@ -2815,12 +3518,22 @@ module triangle_setup_tb;
     step(300);
     ready_mode = READY_LOW;
     step(700);
-    ring_reset_pulse(9, 1'b1);
+    poll_status("pln_ready low");
+    ring_reset_pulse(9, FIRST_REVISION);
     step(100);
     ready_mode = READY_RANDOM;
     step(600);
 
+    // counters and STATUS as the first packets after a ring reset, in traffic and idle
+    ring_reset_pulse(7, FIRST_COUNTERS);
+    step(300);
+    poll_status("traffic");
     stop_traffic();
+    wait_idle();
+    poll_status("idle");
+    ring_reset_pulse(5, FIRST_COUNTERS);
+    ring_step(HANDSHAKE_COUNT_CYCLES + RING_CLEAR_CYCLES);
+    poll_status("idle after a ring reset");
     check_counters("after ring resets");
   endtask
 
@@ -3542,6 +4255,7 @@ module triangle_setup_tb;
     endcase
     if (triangles_checked == 0)
       fail("no triangle was checked");
+    report_status_reads();
     note($sformatf("%0d triangles checked, %0d lost to resets, %0d uncontended latencies checked",
                    triangles_checked, triangles_lost, latency_checks));
     note($sformatf("ready rules checked in %0d cycles (vtx_ready) and %0d cycles (cmd_ready), %0d ring words dropped",
@@ -3553,12 +4267,10 @@ module triangle_setup_tb;
 
   initial begin
     longint limit;
-    real period;
     limit = 120000;
     void'($value$plusargs("watchdog_cycles=%d", limit));
-    if (!$value$plusargs("period_ns=%f", period))
-      period = 0.943;
-    #(real'(limit) * period);
+    wait (total_ps > 0);
+    #(real'(limit) * period_ns);
     fail($sformatf("watchdog: the run did not finish within %0d cycles", limit));
     finish_run();
   end
