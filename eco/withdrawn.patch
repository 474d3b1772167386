ipm release 1.4: STATUS bit 7, WITHDRAWN, a sticky flag set when a shadow write without COMMIT clears a
pending commit that no frame copies on the write's landing edge. CTRL.CLEAR and a core reset clear it.
The patch changes the register unit, the reference model and its self-checks, and the testbench with its
notes. make eco-source applies it to a copy of the release 1.3 sources in build/eco/src.

--- a/rtl/ipm_regs.sv
+++ b/rtl/ipm_regs.sv
@@ -127,6 +127,10 @@
   logic [2:0]   sticky;
   logic         sticky_load;
   logic         sticky_clk;
+  logic         withdraw_event;
+  logic         withdrawn_load;
+  logic         withdrawn_clk;
+  logic         withdrawn;
   logic [15:0]  frame_count;
   logic         count_load;
   logic         count_clk;
@@ -352,7 +356,7 @@
     read_value = '0;
     case (ar_addr)
       ADDR_CTRL: read_value[0] = shadow_enable;
-      ADDR_STATUS: read_value = {frame_count, 9'd0, sticky, 2'd0, pending, busy_seen};
+      ADDR_STATUS: read_value = {frame_count, 8'd0, withdrawn, sticky, 2'd0, pending, busy_seen};
       ADDR_GRID: read_value = {4'd0, shadow_height, 4'd0, shadow_width, 2'd0};
       ADDR_SRC_ROWS: read_value[9:0] = shadow_src_rows;
       ADDR_BORDER: read_value[7:0] = shadow_border;
@@ -492,6 +496,22 @@
     end
   end
 
+  // withdrawn commit: a shadow write clears a set mark with no copy on its edge
+  assign withdraw_event = shadow_strobe & pending & ~commit_strobe & ~frame_start;
+  assign withdrawn_load = withdraw_event | clear_strobe | ~core_step_n;
+
+  ipm_clock_gate u_withdrawn_gate (
+    .clk(clk),
+    .enable(withdrawn_load),
+    .scan_en(1'b0),
+    .gclk(withdrawn_clk)
+  );
+
+  // the gate opens only to load, so the flop takes the event alone
+  always_ff @(posedge withdrawn_clk) begin
+    withdrawn <= withdraw_event & core_step_n;
+  end
+
   // frame count
   assign count_load = frame_done | ~core_step_n;
 
--- a/model/ipm_model.py
+++ b/model/ipm_model.py
@@ -11,6 +11,10 @@
 LINE_ERROR = 1 << 4
 FRAME_ERROR = 1 << 5
 WINDOW = 1 << 6
+WITHDRAWN = 1 << 7
+
+# The vectors leave WITHDRAWN out, because the testbench adds writes of its own around every case and follows the
+# flag itself.
 STATUS_MASK = 0xFFFF0070
 
 SEED = [((1 << 18) + 129 + 2 * i) // (2 * (129 + 2 * i)) for i in range(64)]
@@ -39,20 +43,42 @@
 MIN_SRC_ROWS = 16
 
 
+def empty_set():
+    return {"h": [0] * 9, "width": 0, "height": 0, "src_rows": 0, "border": 0, "enable": 0}
+
+
 class Registers:
     def __init__(self):
-        self.shadow = {"h": [0] * 9, "width": 0, "height": 0, "src_rows": 0, "border": 0, "enable": 0}
+        self.shadow = empty_set()
         self.pending = False
-        self.frame = copy_set(self.shadow)
+        self.withdrawn = False
+        self.frame = empty_set()
 
-    def write(self, address, data):
-        data &= 0xFFFFFFFF
+    def read(self, address):
+        if address == 0x00:
+            return self.shadow["enable"]
+        if address == 0x08:
+            return self.shadow["width"] | (self.shadow["height"] << 16)
+        if address == 0x0C:
+            return self.shadow["src_rows"]
+        if address == 0x10:
+            return self.shadow["border"]
+        if 0x20 <= address <= 0x40 and address % 4 == 0:
+            return self.shadow["h"][(address - 0x20) // 4] & 0xFFFFFFFF
+        return 0
+
+    def write(self, address, data, strobe=0xF):
+        """Apply one landed write. A frame start before it stands for a copy edge on or before its landing edge."""
+        if strobe & field_bytes(address) == 0:
+            return
+        lanes = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
+        data = (self.read(address) & ~lanes) | (data & lanes)
         commit = False
+        clear = False
         if address == 0x00:
-            if data & 4:
-                raise ValueError("CTRL.CLEAR is not modelled, because its effect depends on timing")
             self.shadow["enable"] = data & 1
             commit = bool(data & 2)
+            clear = bool(data & 4)
         elif address == 0x08:
             self.shadow["width"] = data & 0xFFC
             self.shadow["height"] = (data >> 16) & 0xFFF
@@ -60,10 +86,14 @@
             self.shadow["src_rows"] = data & 0x3FF
         elif address == 0x10:
             self.shadow["border"] = data & 0xFF
-        elif 0x20 <= address <= 0x40 and address % 4 == 0:
-            self.shadow["h"][(address - 0x20) // 4] = wrap(data, 32)
         else:
-            return
+            self.shadow["h"][(address - 0x20) // 4] = wrap(data, 32)
+
+        # withdraw a pending set unless this write commits again
+        withdraws = self.pending and not commit
+        if clear:
+            self.withdrawn = False
+        self.withdrawn |= withdraws
         self.pending = commit
 
     def start_frame(self):
@@ -73,6 +103,27 @@
             self.pending = False
         return copy_set(self.frame)
 
+    def reset_core(self):
+        self.pending = False
+        self.withdrawn = False
+        self.frame = empty_set()
+
+    # An AXI4-Lite reset clears the mark without withdrawing, so WITHDRAWN stays as it is.
+    def reset_axil(self):
+        self.shadow = empty_set()
+        self.pending = False
+
+
+def field_bytes(address):
+    """Byte lanes that hold a field of a shadow register."""
+    if address in (0x00, 0x10):
+        return 0x1
+    if address == 0x0C:
+        return 0x3
+    if address == 0x08 or (0x20 <= address <= 0x40 and address % 4 == 0):
+        return 0xF
+    return 0
+
 
 def copy_set(parameters):
     result = dict(parameters)
@@ -117,7 +168,10 @@
                 if len(frame.rows) < frame.parameters["src_rows"]:
                     flags |= FRAME_ERROR
             while write_index < len(writes) and writes[write_index][0] <= frame_number:
-                registers.write(writes[write_index][1], writes[write_index][2])
+                _, address, value = writes[write_index]
+                if address == 0x00 and value & 4:
+                    raise ValueError("CTRL.CLEAR in a case is not modelled, because its effect on the error flags depends on timing")
+                registers.write(address, value)
                 write_index += 1
             frame = Frame(registers.start_frame())
             frame_number += 1
@@ -153,6 +207,8 @@
 
     if frame is not None and frame.parameters["enable"] and len(frame.rows) < frame.parameters["src_rows"]:
         raise ValueError("the last frame of the stream is incomplete and would never end")
+    if registers.withdrawn:
+        flags |= WITHDRAWN
     return frames, flags
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -150,6 +150,79 @@
     print("pending mark: COMMIT copies, a later shadow write cancels, other addresses do not")
 
 
+def test_write_strobes():
+    registers = ipm_model.Registers()
+    registers.write(0x08, 0x0FFF0FFF)
+    registers.write(0x08, 0x01230450, 0b0101)
+    assert registers.read(0x08) == 0x0F230F50
+    registers.write(0x0C, 0xFFFF0123, 0b1100)
+    registers.write(0x20, -2, 0b0001)
+    assert registers.read(0x0C) == 0 and registers.shadow["h"][0] == 0xFE
+    registers.write(0x00, 0x3, 0b1110)
+    assert not registers.pending and registers.read(0x00) == 0
+    print("write strobes: enabled bytes merge, a write of no field byte changes nothing")
+
+
+def test_withdrawn():
+    registers = ipm_model.Registers()
+
+    # writes that do not withdraw a pending commit
+    registers.write(0x10, 7)
+    registers.write(0x00, 3)
+    registers.write(0x00, 3)
+    for address, strobe in ((0x04, 0xF), (0x14, 0xF), (0x21, 0xF), (0x00, 0b1110), (0x10, 0b1110), (0x0C, 0b1100),
+                            (0x08, 0)):
+        registers.write(address, 0xFFFFFFF8, strobe)
+    assert registers.pending and not registers.withdrawn
+
+    # a copy before the write leaves nothing to withdraw
+    assert registers.start_frame()["border"] == 7
+    registers.write(0x10, 9)
+    assert not registers.withdrawn
+
+    # a shadow write after COMMIT withdraws, and the frame keeps the set before
+    registers.write(0x00, 3)
+    registers.write(0x10, 5)
+    assert registers.withdrawn and not registers.pending
+    assert registers.start_frame()["border"] == 7
+
+    # CLEAR with COMMIT clears the flag and keeps the mark, CLEAR alone withdraws again
+    registers.write(0x00, 3)
+    registers.write(0x00, 7)
+    assert registers.pending and not registers.withdrawn
+    registers.write(0x00, 5)
+    assert registers.withdrawn and not registers.pending
+    registers.write(0x00, 5)
+    assert not registers.withdrawn
+
+    # an AXI4-Lite reset clears the mark without withdrawing and keeps the flag, a core reset clears it
+    registers.write(0x00, 3)
+    registers.reset_axil()
+    assert not registers.pending and not registers.withdrawn
+    registers.write(0x00, 3)
+    registers.write(0x20, 1)
+    registers.reset_axil()
+    assert registers.withdrawn
+    registers.reset_core()
+    assert not registers.withdrawn
+
+    # a case reports the flag beside the error flags, and refuses CLEAR
+    line = [0x0d0c] * 255 + [0x10000 | 0x0d0c]
+    beats = [0x20000 | line[0]] + line[1:] + line * 15
+    writes = [(0, 0x0C, 16), (0, 0x08, 4 | (1 << 16)), (0, 0x00, 3), (0, 0x10, 1)]
+    _, flags = ipm_model.receive(beats, writes)
+    assert flags == ipm_model.WITHDRAWN
+    _, flags = ipm_model.receive(beats, writes[:3])
+    assert flags == 0
+    try:
+        ipm_model.receive(beats, writes + [(0, 0x00, 4)])
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("a case with CTRL.CLEAR was accepted")
+    print("withdrawn: set by a shadow write after COMMIT, kept by the AXI4-Lite reset, cleared by CLEAR and the core reset")
+
+
 def test_malformed_lines():
     writes = [(0, 0x0C, 16), (0, 0x08, 4 | (1 << 16)), (0, 0x00, 3)]
     good_line = [0x0d0c] * 255 + [0x10000 | 0x0d0c]
--- a/tb/ipm_tb.sv
+++ b/tb/ipm_tb.sv
@@ -27,7 +27,8 @@
   localparam logic [31:0] STATUS_LINE_ERROR = 32'h10;
   localparam logic [31:0] STATUS_FRAME_ERROR = 32'h20;
   localparam logic [31:0] STATUS_WINDOW = 32'h40;
-  localparam logic [31:0] STATUS_FLAGS = 32'h70;
+  localparam logic [31:0] STATUS_WITHDRAWN = 32'h80;
+  localparam logic [31:0] STATUS_FLAGS = 32'hf0;
   localparam logic [31:0] STATUS_COUNT = 32'hffff0000;
 
   // Write channel orders
@@ -460,6 +461,9 @@
           if (s_axis_pix_tuser) begin
             if (frames_started < FRAME_DEPTH)
               frame_start_cycle[frames_started] = cycle;
+
+            // The copy edge follows this edge and spends the pending set
+            pending_expected = 1'b0;
             note($sformatf("input frame %0d starts (beat %0d of %s)", frames_started, source_index, case_name));
             frames_started++;
           end
@@ -910,6 +914,7 @@
   // Register file as the bench expects it
   logic [31:0] shadow [64];
   bit pending_expected = 1'b0;
+  bit withdrawn_expected = 1'b0;
 
   function automatic logic [31:0] register_mask(input logic [7:0] address);
     if (address[1:0] != 2'b00)
@@ -951,9 +956,19 @@
     if ((field_bytes(address) & strobe) == 0)
       return;
     shadow[address[7:2]] = ((shadow[address[7:2]] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe))) & mask;
+
+    // A shadow write without COMMIT withdraws a pending set, and a CLEAR in the same write keeps that
+    if (address == ADDR_CTRL && data[2])
+      withdrawn_expected = 1'b0;
+    if (pending_expected && !(address == ADDR_CTRL && data[1]))
+      withdrawn_expected = 1'b1;
     pending_expected = address == ADDR_CTRL && data[1];
   endfunction
 
+  function automatic logic [31:0] withdrawn_bit();
+    return withdrawn_expected ? STATUS_WITHDRAWN : 32'h0;
+  endfunction
+
   function automatic void shadow_clear();
     for (int i = 0; i < 64; i++)
       shadow[i] = '0;
@@ -1001,11 +1016,21 @@
     read_register(ADDR_STATUS, data);
   endtask
 
+  // Read the pending mark, and WITHDRAWN beside it
   task automatic expect_pending(input bit wanted, input string what);
     logic [31:0] data;
     read_status(data);
     if (data[1] != wanted)
       fail($sformatf("%s: STATUS.COMMIT_PENDING is %0d, expected %0d (STATUS %08h)", what, data[1], wanted, data));
+    if (data[7] != withdrawn_expected)
+      fail($sformatf("%s: STATUS.WITHDRAWN is %0d, expected %0d (STATUS %08h)", what, data[7], withdrawn_expected,
+                     data));
+  endtask
+
+  // Withdraw the pending set with an unchanged H0, then commit it again
+  task automatic withdraw_and_commit();
+    write_register(ADDR_H0, shadow[ADDR_H0[7:2]]);
+    write_register(ADDR_CTRL, shadow[0] | CTRL_COMMIT);
   endtask
 
   // Shadow set that the case's writes leave up to and including frame k
@@ -1059,6 +1084,7 @@
     rst_n = 1'b1;
     axil_rst_n = 1'b1;
     shadow_clear();
+    withdrawn_expected = 1'b0;
     repeat (8)
       @(negedge clk);
   endtask
@@ -1101,6 +1127,7 @@
   task automatic check_case_status(input int frames_done);
     logic [31:0] data;
     logic [31:0] wanted;
+    logic [31:0] mask;
     int polls;
     repeat (64)
       @(negedge clk);
@@ -1118,8 +1145,12 @@
     if (frames_done >= 0)
       wanted = {16'(frames_done), case_status[15:0]};
     wanted[31:16] = wanted[31:16] + 16'(status_count_base);
-    if ((data & case_status_mask) != (wanted & case_status_mask))
-      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", case_name, data, wanted, case_status_mask));
+
+    // The vectors leave WITHDRAWN out, so take it from the writes that the bench has made
+    wanted = (wanted & ~STATUS_WITHDRAWN) | withdrawn_bit();
+    mask = case_status_mask | STATUS_WITHDRAWN;
+    if ((data & mask) != (wanted & mask))
+      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", case_name, data, wanted, mask));
     note($sformatf("STATUS %08h matches %s", data, case_name));
   endtask
 
@@ -1286,14 +1317,16 @@
   endtask
 
   // Withdraw the pending mark with each shadow register in turn, then commit again
+  // COMMIT with CLEAR keeps the mark and clears WITHDRAWN, so every register must set the flag anew.
   task automatic withdraw_each();
     logic [31:0] data;
+    longint unsigned withdraw_edge;
     expect_pending(1'b1, "after COMMIT");
     for (int n = 0; n < SHADOW_REGISTERS; n++) begin
       write_register(shadow_address(n), shadow[shadow_address(n) >> 2]);
       expect_pending(1'b0, $sformatf("after writing register %02h with a commit pending", shadow_address(n)));
-      write_register(ADDR_CTRL, shadow[0] | CTRL_COMMIT);
-      expect_pending(1'b1, "after COMMIT again");
+      write_register(ADDR_CTRL, shadow[0] | CTRL_COMMIT | CTRL_CLEAR);
+      expect_pending(1'b1, "after COMMIT with CLEAR");
     end
 
     // Writes that reach no field leave the mark
@@ -1315,12 +1348,21 @@
     expect_pending(1'b1, "after a GRID write with WSTRB 0");
     check_shadow("after writes that reach no field");
 
-    // CLEAR writes ENABLE too, so it withdraws unless it commits
+    // CLEAR writes ENABLE too, so it withdraws unless it commits, and keeps its own withdrawal
     write_register(ADDR_CTRL, shadow[0] | CTRL_CLEAR | CTRL_COMMIT);
     expect_pending(1'b1, "after COMMIT with CLEAR");
     write_register(ADDR_CTRL, shadow[0] | CTRL_CLEAR);
     expect_pending(1'b0, "after CLEAR without COMMIT");
     write_register(ADDR_CTRL, shadow[0] | CTRL_COMMIT);
+    expect_pending(1'b1, "after COMMIT");
+
+    // A withdrawal by the write just before a CLEAR is cleared
+    write_register(ADDR_H0, shadow[ADDR_H0[7:2]]);
+    withdraw_edge = write_edge;
+    clear_flags();
+    note($sformatf("CLEAR landed %0d clk edges after a withdrawal", write_edge - withdraw_edge));
+    expect_pending(1'b0, "after a withdrawal and CLEAR in the next write");
+    write_register(ADDR_CTRL, shadow[0] | CTRL_COMMIT);
     expect_pending(1'b1, "after the last COMMIT");
   endtask
 
@@ -1492,7 +1534,7 @@
     // CLEAR drops the flags and keeps the count
     read_status(data);
     clear_flags();
-    expect_register(ADDR_STATUS, data & ~STATUS_FLAGS & ~STATUS_BUSY, "STATUS after CLEAR");
+    expect_register(ADDR_STATUS, (data & ~STATUS_FLAGS & ~STATUS_BUSY) | withdrawn_bit(), "STATUS after CLEAR");
   endtask
   // Frames of the loaded case as stream ranges
   function automatic void add_input_frame(input int f);
@@ -1565,6 +1607,8 @@
     if (kind != RESET_CORE)
       shadow_clear();
     if (kind != RESET_AXIL) begin
+      pending_expected = 1'b0;
+      withdrawn_expected = 1'b0;
       count_expected = 0;
       inject_beat = {2'b00, 16'h5aa5};
       inject_pending = 1'b1;
@@ -1591,8 +1635,11 @@
     int delay;
 
     // Frame 0 of the case, with a commit pending for the next frame when the reset hits
+    // WITHDRAWN is set before each reset, which must clear it.
     case_image(0, image);
     write_image(image, 1'b1);
+    withdraw_and_commit();
+    expect_pending(1'b1, "with WITHDRAWN set for the reset");
     source_clear();
     add_input_frame(0);
     sink_clear();
@@ -1626,7 +1673,7 @@
     if (random_time)
       cycles += random_range(0, 5);
     pulse_reset(kind, cycles, data);
-    if (data[1] || data[31:16] != 0 || data[6] || data[4])
+    if (data[1] || data[31:16] != 0 || data[7] || data[6] || data[4])
       fail($sformatf("STATUS %08h after the %s, expected no pending mark, no count and no flags", data,
                      reset_text(kind)));
 
@@ -1675,7 +1722,11 @@
     pending_expected = 1'b0;
 
     // The next frame's set is pending or already taken when the reset hits
+    // With the set taken, WITHDRAWN is set and must survive the reset. With the set pending, the reset clears the
+    // mark and must not set WITHDRAWN.
     write_image(next_image, 1'b1);
+    if (next_waiting)
+      withdraw_and_commit();
     expect_pending(1'b1, "before the AXI4-Lite reset");
     if (next_waiting) begin
       frames_programmed = 2;
@@ -1696,6 +1747,8 @@
     pulse_reset(RESET_AXIL, random_time ? 8 + random_range(0, 5) : 8, data);
     if (data[1])
       fail($sformatf("STATUS %08h after the AXI4-Lite reset still shows the pending mark", data));
+    if (data[7] != withdrawn_expected)
+      fail($sformatf("STATUS %08h after the AXI4-Lite reset, expected WITHDRAWN %0d", data, withdrawn_expected));
     check_shadow("after the AXI4-Lite reset");
 
     // Program the next frame again if it had not started
@@ -1710,8 +1763,11 @@
     repeat (64)
       @(negedge clk);
     read_status(data);
-    if (data[31:16] != 16'(count_expected) || (data & STATUS_FLAGS) != 0)
-      fail($sformatf("STATUS %08h after the AXI4-Lite reset, expected count %0d and no flags", data, count_expected));
+    if (data[31:16] != 16'(count_expected) || (data & STATUS_FLAGS) != withdrawn_bit())
+      fail($sformatf("STATUS %08h after the AXI4-Lite reset, expected count %0d and flags %02h", data, count_expected,
+                     withdrawn_bit()));
+    clear_flags();
+    expect_pending(1'b0, "after CLEAR");
   endtask
 
   task automatic test_resets();
@@ -1752,8 +1808,9 @@
   localparam int MEET_SHADOW = 2;
   localparam int MEET_NO_FIELD_SET = 3;
   localparam int MEET_NO_FIELD_CLEAR = 4;
-  localparam int MEET_AXIL_RESET = 5;
-  localparam int MEET_KINDS = 6;
+  localparam int MEET_CLEAR = 5;
+  localparam int MEET_AXIL_RESET = 6;
+  localparam int MEET_KINDS = 7;
 
   // Frame set that a meeting leaves the new frame
   localparam int TAKES_A = 0;
@@ -1778,6 +1835,8 @@
         return "write of no shadow field with the mark set";
       MEET_NO_FIELD_CLEAR:
         return "write of no shadow field with the mark clear";
+      MEET_CLEAR:
+        return "CLEAR without COMMIT with the mark and WITHDRAWN set";
       default:
         return "AXI4-Lite reset with the mark set";
     endcase
@@ -1794,16 +1853,20 @@
 
   // Outcome from the table of meetings and the reset table
   // Set A is enabled and set B is not. A COMMIT write also writes ENABLE = 0, so a frame that takes the shadow set
-  // including that write gives no output.
-  task automatic meet_outcome(input int kind, input int offset, output int takes, output bit mark_after);
+  // including that write gives no output. WITHDRAWN reads 0 before every kind but MEET_CLEAR, whose own CLEAR drops
+  // it unless the write withdraws.
+  task automatic meet_outcome(input int kind, input int offset, output int takes, output bit mark_after,
+                              output bit withdrawn_after);
+    withdrawn_after = 1'b0;
     case (kind)
       MEET_COMMIT_CLEAR, MEET_COMMIT_SET: begin
         takes = offset <= 0 ? TAKES_A : TAKES_B;
         mark_after = offset <= 0;
       end
-      MEET_SHADOW: begin
+      MEET_SHADOW, MEET_CLEAR: begin
         takes = offset <= 0 ? TAKES_B : TAKES_A;
         mark_after = 1'b0;
+        withdrawn_after = offset > 0;
       end
       MEET_NO_FIELD_SET: begin
         takes = TAKES_B;
@@ -1843,8 +1906,9 @@
     repeat (600)
       @(negedge clk);
     read_status(data);
-    if (data[31:16] != 16'(count_expected) || (data & STATUS_FLAGS) != 0)
-      fail($sformatf("%s: STATUS %08h, expected count %0d and no flags", what, data, count_expected));
+    if (data[31:16] != 16'(count_expected) || (data & STATUS_FLAGS) != withdrawn_bit())
+      fail($sformatf("%s: STATUS %08h, expected count %0d and flags %02h", what, data, count_expected,
+                     withdrawn_bit()));
   endtask
 
   // Run the test frame once with set A, so that the frame set is A
@@ -1867,6 +1931,10 @@
         axil_write(ADDR_CTRL, 32'hffff_ffff, 4'b1110, ORDER_TOGETHER, done);
         shadow_apply(ADDR_CTRL, 32'hffff_ffff, 4'b1110);
       end
+      MEET_CLEAR: begin
+        axil_write(ADDR_CTRL, CTRL_CLEAR, 4'hf, ORDER_TOGETHER, done);
+        shadow_apply(ADDR_CTRL, CTRL_CLEAR, 4'hf);
+      end
       default: begin
         axil_write(ADDR_CTRL, CTRL_COMMIT, 4'hf, ORDER_TOGETHER, done);
         shadow_apply(ADDR_CTRL, CTRL_COMMIT, 4'hf);
@@ -1902,27 +1970,27 @@
     bit done;
     bit took_a;
     bit mark_after;
+    bit withdrawn_after;
     int takes;
     int started;
 
     if (!frame_set_a)
       prime_frame();
 
-    // Set up the mark and shadow set
+    // Set up the mark and shadow set, and clear WITHDRAWN or set it for MEET_CLEAR
     case (kind)
-      MEET_COMMIT_CLEAR, MEET_NO_FIELD_CLEAR: begin
+      MEET_COMMIT_CLEAR, MEET_NO_FIELD_CLEAR:
         write_image(image_b, 1'b0);
-        expect_pending(1'b0, {"before a ", meet_text(kind)});
-      end
-      MEET_COMMIT_SET: begin
+      MEET_COMMIT_SET:
         write_image(image_a, 1'b1);
-        expect_pending(1'b1, {"before a ", meet_text(kind)});
-      end
-      default: begin
+      default:
         write_image(image_b, 1'b1);
-        expect_pending(1'b1, {"before a ", meet_text(kind)});
-      end
     endcase
+    if (kind == MEET_CLEAR)
+      withdraw_and_commit();
+    else
+      write_register(ADDR_CTRL, shadow[0] | CTRL_CLEAR | (pending_expected ? CTRL_COMMIT : 32'h0));
+    expect_pending(kind != MEET_COMMIT_CLEAR && kind != MEET_NO_FIELD_CLEAR, {"before a ", meet_text(kind)});
 
     // Hold the next frame's first beat and plan from an axil_clk phase
     // A write offered two axil_clk cycles on lands three clk edges after its handshake edge. A reset pin that falls
@@ -1955,11 +2023,13 @@
     beat_lag += reached - wanted;
     what = $sformatf("%s, copy edge at %0d", meet_text(kind), reached);
 
-    meet_outcome(kind, reached, takes, mark_after);
+    // Only the edge order tells whether the write withdrew, so the outcome replaces what the bench followed
+    meet_outcome(kind, reached, takes, mark_after, withdrawn_after);
+    pending_expected = mark_after;
+    withdrawn_expected = withdrawn_after;
     repeat (4)
       @(negedge clk);
     expect_pending(mark_after, what);
-    pending_expected = 1'b0;
 
     // The frame gives the set-A output, or nothing
     case (takes)
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -30,6 +30,18 @@
 waits for ``STATUS.BUSY`` to clear and compares ``STATUS`` with
 ``status.hex`` under its mask.
 
+The mask of the vectors (0xFFFF0070) leaves out ``WITHDRAWN`` (bit 7),
+because most runs add writes of their own to those of ``regs.hex``. The
+bench therefore keeps its own copy of the pending mark and of ``WITHDRAWN``
+from every write it makes, as Ports and registers (Frame parameters) gives
+them. A shadow write without ``COMMIT`` while the mark is set sets the flag,
+a ``CLEAR`` clears it unless its own write withdraws, a core reset clears
+both, and the copy edge after a frame's first beat is accepted clears the
+mark. Every ``STATUS`` read that the bench checks compares bit 7 with this
+copy, and the sticky flags that must read 0 are taken as bits 7:4. Where a
+write meets a copy edge, the ``commit_phase`` run sets the copy from the
+table instead, because only the order of the two edges decides.
+
 Besides the data, every run checks the following at every sample point:
 
 * An output beat that is not taken stays valid and unchanged.
@@ -89,9 +101,13 @@
        a read and write of one register in the same and the next cycle. The
        writes for each frame go in halfway through the frame before, after
        every shadow register has been written with other values, and every
-       register is read back. Before frame 1 the pending commit is withdrawn
-       by each shadow register in turn, and must survive writes that reach no
-       field. ``CLEAR`` must clear the flags and keep the count
+       register is read back. Before frames 0 and 1 the pending commit is
+       withdrawn by each shadow register in turn, each setting ``WITHDRAWN``
+       again after a ``COMMIT`` with ``CLEAR``, and must survive writes that
+       reach no field, to ``STATUS`` and to unmapped addresses, which leave
+       the flag at 0. ``CLEAR`` without ``COMMIT`` must withdraw and read 1,
+       and a ``CLEAR`` right after a withdrawing write must read 0. ``CLEAR``
+       must clear the flags and keep the count
    * - ``+test=resets +seed=N``
      - ``regs``
      - Each reset alone and both together at the minimum length, asserted in
@@ -101,7 +117,9 @@
        beat before any ``tuser``. Afterwards it checks ``STATUS``, the shadow
        set (kept by a core reset alone, cleared otherwise) and ``rdata``,
        then runs a frame that must match. The frames in flight across an
-       AXI4-Lite reset alone must match too
+       AXI4-Lite reset alone must match too. ``WITHDRAWN`` is set before every
+       core reset, which must clear it. An AXI4-Lite reset must keep it when
+       set, and must not set it when it clears a pending mark
    * - ``+test=malformed``
      - ``malformed``
      - Beats before the first ``tuser``, short and long lines, ``tuser`` in
@@ -122,9 +140,12 @@
        landing edge: a shadow write with the mark set, a ``COMMIT`` with the
        mark set and with it clear, and a write that reaches no shadow field
        (``CTRL`` with ``WSTRB`` = 0b1110) with the mark set and with it
-       clear. Then an AXI4-Lite reset with the mark set, with the copy edge
-       from two edges before to two edges after the edge on which its step
-       reset asserts
+       clear, and a ``CTRL`` write with ``CLEAR`` and without ``COMMIT`` with
+       the mark and ``WITHDRAWN`` set. Then an AXI4-Lite reset with the mark
+       set, with the copy edge from two edges before to two edges after the
+       edge on which its step reset asserts. After each meeting ``WITHDRAWN``
+       must read 1 exactly for the two withdrawing writes with the copy edge
+       after the landing edge
    * - ``+test=test_mode``
      - ``regs``
      - Reset bypass with ``test_mode`` at 1 and ``scan_en`` at 0 (see below)
@@ -140,7 +161,10 @@
 with ``ENABLE`` = 0. A frame that takes set A must match the model, and a
 frame that takes set B must give no output, so a torn copy shows as a
 mismatch. A ``COMMIT`` write in this run also writes ``ENABLE`` = 0, so a
-frame that takes the shadow set including that write gives no output. The
+frame that takes the shadow set including that write gives no output. Each
+meeting starts with ``WITHDRAWN`` cleared by a ``CTRL`` write with ``CLEAR``,
+and with ``COMMIT`` where the mark must stay set. The ``CLEAR`` meeting
+starts with the flag set instead, by a withdrawn and repeated ``COMMIT``. The
 copy edge is the ``clk`` edge after the edge that transfers the frame's
 first beat, and the run places it by holding that beat back. It fails if any
 offset is never reached.
@@ -261,10 +285,12 @@
 Run time
 --------
 
-The twelve sign-off runs together took 13.4 s of simulation on the RTL
-(``rtl_simulation_s`` of the sign-off run in ``build/mut/run1``).
-Run them with ``signoff run`` and ``--only design,bench``, which builds the
-bench with the files and plusargs of ``design.json``.
+The twelve sign-off runs together took 14.8 s of simulation on the RTL of
+release 1.4 (``rtl_simulation_s`` of a bench run of
+``signoff/ipm_eco.toml``), against 13.9 s for the bench of release 1.3 on its
+RTL. Run them with ``signoff run signoff/ipm_eco.toml`` and
+``--only design,bench``, which builds the bench with the files and plusargs
+of ``eco/design.json``.
 
 ``make grid-cycles`` builds the same bench with Verilator in ``build/tb``,
 with the kit's cell and SRAM Verilog read in place from ``PDK_ROOT``, and
