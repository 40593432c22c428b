B0 stepping: the scheduler keeps the current subgraph while it stays ready, and a sticky drop flag is read and cleared through status beat 6 bit 12.
The bench expects the B0 flag unless +stepping=a0 is given and reads its cases from +cases=FOLDER, and the case generator builds every run with the B0 model, plus the run keep_sticky.
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -1,6 +1,7 @@
 // Subgraph scheduler. Bank status and column credits pass one mid-strip
-// register, then the ready vector register, and the lowest-numbered ready
-// subgraph is granted when every column has credit and the previous grant's
+// register, then the ready vector register. The current subgraph is granted
+// again while it stays ready, else the lowest-numbered ready one, when every
+// column has credit and the previous grant's
 // reservations have had time to come back as bank status. The grant leaves
 // the grant register and passes one more register per column, so every
 // column sees it at the same time.
@@ -111,9 +112,9 @@
     end
   end
 
-  // The pick is registered beside the ready vector, so the choice of ID is a
-  // flop that the B0 rule can reach with a few gates in front of its D pins.
+  // The current subgraph keeps the array while it stays ready.
   logic [2:0] lowest_next;
+  logic [2:0] pick_next;
   logic [2:0] pick_id;
 
   always_comb begin
@@ -125,13 +126,15 @@
     end
   end
 
+  assign pick_next = ready_next[current_id] ? current_id : lowest_next;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       ready   <= '0;
       pick_id <= 3'd0;
     end else begin
       ready   <= ready_next;
-      pick_id <= lowest_next;
+      pick_id <= pick_next;
     end
   end
 
--- a/rtl/out_engine.sv
+++ b/rtl/out_engine.sv
@@ -301,6 +301,17 @@
     end
   end
 
+  // sticky drop flag, cleared as beat 6 reads it
+  logic sticky;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sticky <= 1'b0;
+    end else begin
+      sticky <= (sticky & ~status_read) | drop_any;
+    end
+  end
+
   logic [63:0] status_word;
 
   always_comb begin
@@ -323,7 +334,7 @@
         status_word = {busy_count, op_count};
       end
       default: begin
-        status_word = {32'd0, drop_count, 3'd0, 1'b0, running, current_id, ready};
+        status_word = {32'd0, drop_count, 3'd0, sticky, running, current_id, ready};
       end
     endcase
   end
--- a/tb/cgra_tile_tb.sv
+++ b/tb/cgra_tile_tb.sv
@@ -559,14 +559,26 @@
     send_simple(64'h4300_0000_0000_0000, 1'b1);
   endtask
 
+  // sticky flag of a packet whose request met a drop, and its drop counter
+  bit          sticky_seen;
+  logic [15:0] sticky_drops;
+
   function automatic bit status_matches(input int record, input bit b0);
+    logic [63:0] control;
+    control = status_mem[16 * record + 14];
     for (int i = 0; i < 7; i++) begin
       logic [63:0] expected;
       logic [63:0] mask;
       expected = status_mem[16 * record + i];
       mask = status_mem[16 * record + 7 + i];
       if (i == 5) mask[63:32] = 32'd0;
-      if (i == 6 && b0) expected[12] = status_mem[16 * record + 14][8];
+      if (i == 6 && b0) begin
+        expected[12] = control[8];
+        // A drop close to the read of the flag is reported by this packet or by the next one.
+        if (control[9]) mask[31:16] = 16'd0;
+        if (control[9]) mask[12] = 1'b0;
+        if (control[10]) expected[12] = !sticky_seen;
+      end
       if (((reply[i] ^ expected) & mask) != 64'd0) return 1'b0;
     end
     return 1'b1;
@@ -578,7 +590,8 @@
                status_mem[16 * record + i], status_mem[16 * record + 7 + i]);
   endtask
 
-  task automatic status_directive(input int record, input bit poll, input int tries, input bit b0);
+  task automatic status_directive(input int record, input bit poll, input int tries, input bit b0,
+                                  input bit send_only, input bit wait_only);
     int attempt;
     bit ok;
     longint busy;
@@ -586,11 +599,18 @@
     int mode;
     attempt = 0;
     ok = 1'b0;
+    if (send_only) begin
+      reply_ready = 1'b0;
+      request_status(record);
+      return;
+    end
     while (!ok && attempt < (poll ? tries : 1)) begin
       longint start;
       if (attempt > 0) repeat (40) @(posedge clk_noc);
-      reply_ready = 1'b0;
-      request_status(record);
+      if (!wait_only) begin
+        reply_ready = 1'b0;
+        request_status(record);
+      end
       start = core_cycles;
       while (!reply_ready) begin
         @(posedge clk_core);
@@ -603,6 +623,14 @@
       report_status(record);
       fail($sformatf("status check %0d differs", record));
     end
+    if (b0 && status_mem[16 * record + 14][10]
+        && reply[6][31:16] != sticky_drops + (sticky_seen ? 16'd0 : 16'd1))
+      fail($sformatf("status check %0d: drop counter %0d after %0d with sticky flag %0d", record, reply[6][31:16],
+                     sticky_drops, sticky_seen));
+    if (status_mem[16 * record + 14][9]) begin
+      sticky_seen = reply[6][12];
+      sticky_drops = reply[6][31:16];
+    end
     busy = longint'(reply[5][63:32]);
     mode = int'(status_mem[16 * record + 14][1:0]);
     limit = reply_cycle - clear_cycle;
@@ -796,9 +824,11 @@
       $display("BENCH FAIL no +test=NAME given");
       $finish;
     end
-    b0 = $test$plusargs("stepping=b0");
+    b0 = !$test$plusargs("stepping=a0");
     verbose = $test$plusargs("verbose");
-    dir = {"tests/cases/", test_name};
+    // The sign-off bench runs from the checkout, so B0's generated cases are named by +cases=FOLDER.
+    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
+    dir = {dir, "/", test_name};
     $readmemh({dir, "/program.hex"}, program_mem);
     $readmemh({dir, "/data.hex"}, data_mem);
     $readmemh({dir, "/status.hex"}, status_mem);
@@ -868,7 +898,7 @@
         end
         D_IDLE: repeat (arg2) @(posedge clk_noc);
         D_WAIT_CORE: repeat (arg2) @(posedge clk_core);
-        D_STATUS: status_directive(arg1, flags[0], arg2, b0);
+        D_STATUS: status_directive(arg1, flags[0], arg2, b0, flags[1], flags[2]);
         D_STREAM: begin
           if (stream_total == MAX_STREAMS) fail("too many streams");
           st_mask[stream_total]   = arg1;
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,6 +18,11 @@
 
 BUSY_ZERO, BUSY_RANGE, BUSY_SAME = 0, 1, 2
 
+# status records of stepping B0 whose sticky flag met a drop: either value, then the complement
+STICKY_EITHER, STICKY_COMPLEMENT = 1 << 9, 1 << 10
+
+STEPPING = "b0"
+
 # expected-stream flags
 EXP_GAP = 1
 EXP_GAP_TO_HI = 2
@@ -32,7 +37,7 @@
     def __init__(self, name, seed):
         self.name = name
         self.rng = random.Random(seed)
-        self.tile = Tile()
+        self.tile = Tile(STEPPING)
         self.program = []
         self.data = []
         self.records = []
@@ -145,7 +150,8 @@
 
     # host behaviour
 
-    def status(self, poll=True, tries=200, busy=BUSY_RANGE, check_cur=True, mask_counts=()):
+    def status(self, poll=True, tries=200, busy=BUSY_RANGE, check_cur=True, mask_counts=(), sticky_rule=0,
+               send_only=False):
         if not poll:
             # a single request is sent only once the tile has settled
             self.idle(60)
@@ -155,9 +161,14 @@
         for b in mask_counts:
             mask[1 + b // 4] &= ~(0x3FFF << (16 * (b % 4)))
         lo = math.ceil(self.tile.ops_since_clear / 8)
-        control = busy | int(sticky) << 8
+        control = busy | int(sticky) << 8 | sticky_rule
         self.records.append(data + mask + [control, lo])
-        self.emit(D_STATUS, flags=int(poll), arg1=len(self.records) - 1, arg2=tries)
+        self.emit(D_STATUS, flags=int(poll) | int(send_only) << 1, arg1=len(self.records) - 1, arg2=tries)
+        return len(self.records) - 1
+
+    def status_wait(self, record):
+        """Waits for the packet of a request sent with send_only and compares it."""
+        self.emit(D_STATUS, flags=4, arg1=record)
 
     def stream(self, group, banks, elements, chunk=64, close=False):
         offset = len(self.data)
@@ -1253,8 +1264,132 @@
     run.status(check_cur=False)
 
 
+def keep_part(run):
+    """Keep rule of B0. PE(0,0) serves three subgraphs from three banks of column 0 into one result bank, so the
+    result stream shows the order of their quanta. An open bank holding 64 q + 64 elements gives q quanta."""
+    rng = run.rng
+    run.all_banks_idle()
+    run.banks({0: (PORT_HOST, PORT_TOP, 0, 0), 2: (PORT_HOST, PORT_TOP, 0, 0), 3: (PORT_HOST, PORT_TOP, 0, 0),
+               1: (PORT_TOP, PORT_HOST, 0, 64)})
+    run.subgraph(0, {pe(0, 0): entry(OP_ADD, SRC_BANK, SRC_IMM, bank=OUT_RESULT, k=1, imm=0x1000)}, [0], [1])
+    run.subgraph(1, {pe(0, 0): entry(OP_XOR, SRC_BANK, SRC_IMM, bank=OUT_RESULT, k=1, imm=0x5555)}, [2], [1])
+    run.subgraph(2, {pe(0, 0): entry(OP_SUB, SRC_BANK, SRC_IMM, bank=OUT_RESULT, k=1, imm=7)}, [3], [1])
+
+    def load(bank, n):
+        run.data_packet([bank], [rng.getrandbits(16) for _ in range(n)])
+
+    # one quantum of subgraph 1 makes it the current subgraph
+    run.start()
+    load(2, 128)
+    run.wait_all()
+    run.status()
+    run.stop()
+
+    # Subgraphs 0, 1 and 2 are all ready at START. Subgraph 1 keeps the array for its three quanta, then stops
+    # being ready at a boundary, and the lowest ready subgraph (0, not 2) follows.
+    load(0, 192)
+    load(2, 192)
+    load(3, 128)
+    run.idle(150)
+    run.start()
+    run.wait_all()
+    run.status()
+    run.stop()
+
+    # Subgraph 2 is current and ready with one quantum, and becomes not ready as that quantum is granted. Subgraph
+    # 0 takes over and keeps the array for its three quanta, although subgraph 2 is ready again meanwhile.
+    load(3, 64)
+    load(0, 192)
+    run.idle(150)
+    before = len(run.tile.host_rx[1])
+    run.start()
+    run.wait_elems(1, before + 84)
+    load(3, 128)
+    run.wait_all()
+    run.status()
+
+    run.stop()
+    run.close([1])
+    run.wait_all()
+    run.status()
+
+
+def sticky_part(run):
+    """Sticky drop flag of B0: set by a drop, read and cleared by the status request, kept by CLEAR and by a NoC
+    reset, cleared by a core reset, and a drop swept across the cycle in which the flag is read."""
+    rng = run.rng
+
+    def values(n):
+        return [rng.getrandbits(16) for _ in range(n)]
+
+    def setup():
+        run.all_banks_idle()
+        run.banks({4: (PORT_HOST, PORT_NONE, 0, 0), 5: (PORT_HOST, PORT_NONE, 0, 0), 6: (PORT_HOST, PORT_NONE, 0, 0),
+                   9: (PORT_HOST, PORT_NONE, 0, 0)})
+        run.data_packet([4], values(512))
+        run.data_packet([6], values(512))
+
+    setup()
+    run.status(poll=False)
+    run.status(poll=False)
+
+    # a word dropped at a full bank sets the flag, and the packet that reports it clears it
+    run.data_packet([4], values(1))
+    run.status(poll=False)
+    run.status(poll=False)
+
+    # a word to a closed bank, and a word that only one bank of its mask drops
+    run.data_packet([9], values(5), close=True)
+    run.status(poll=False)
+    run.data_packet([9], values(2))
+    run.status(poll=False)
+    run.data_packet([4, 5], values(3))
+    run.status(poll=False)
+    run.status(poll=False)
+
+    # CLEAR resets the drop counter and leaves the flag
+    run.data_packet([6], values(4))
+    run.clear()
+    run.status(poll=False)
+    run.status(poll=False)
+
+    # a NoC reset alone keeps the flag, a core reset alone clears it
+    run.data_packet([4], values(2))
+    run.idle(60)
+    run.reset(noc=True, hold=30)
+    run.wait_core(10)
+    run.data_packet([5], values(2))
+    run.status(poll=False)
+    run.data_packet([6], values(2))
+    run.idle(60)
+    run.reset(core=True, hold=30)
+    run.wait_core(10)
+    setup()
+    run.status(poll=False)
+
+    # A one-word drop follows each status request after 0 to 23 clk_noc cycles, so that over the sweep it lands
+    # before, in and after the cycle in which the flag is read. Each drop must be reported exactly once.
+    for gap in range(24):
+        record = run.status(poll=False, sticky_rule=STICKY_EITHER, send_only=True)
+        if gap:
+            run.idle(gap)
+        run.data_packet([4 if gap % 2 else 6], values(1))
+        run.status_wait(record)
+        run.status(poll=False, sticky_rule=STICKY_COMPLEMENT)
+
+
+def run_keep_sticky():
+    """Both B0 cases in one run, because the bench may have twelve runs and A0 has eleven. The sticky part starts
+    from whatever the keep part leaves in the tile."""
+    run = Run("keep_sticky", 12)
+    keep_part(run)
+    sticky_part(run)
+    run.end()
+    return run
+
+
 RUNS = [run_workload, run_config, run_stream, run_scheduler, run_switch, run_multiply, run_bank_full, run_odd_count,
-        run_core_reset, run_noc_reset, run_backpressure]
+        run_core_reset, run_noc_reset, run_backpressure, run_keep_sticky]
 
 
 def fir_subgraph(taps, fir_in, out_k):
