latency.patch : sequencer window join and chroma commit queue for latency under load

diff -ruN a/rtl/spr_sequencer.sv b/rtl/spr_sequencer.sv
--- a/rtl/spr_sequencer.sv
+++ b/rtl/spr_sequencer.sv
@@ -523,6 +523,7 @@
   logic [1:0]  current_kind;
   logic [12:0] current_left;
   logic [23:0] current_value;
+  logic [23:0] current_value_now;
   logic        current_index_error;
   logic        current_started;
   logic        current_dropped;
@@ -585,6 +586,7 @@
   logic        b_used;
   logic        b_taken;
   logic        b_cut;
+  logic        b_done;
   logic [12:0] left_after_a;
   logic        boundary_ready;
   logic        boundary_early;
@@ -599,14 +601,18 @@
   // Deciding this from small compares keeps the 13-bit counts off the path.
   logic cu_last_window;
   logic current_small;
+  logic next_small;
+  logic [2:0] room_b;
 
   assign cu_last_window = cu_left[12:3] == 10'd0 && cu_left[2:0] == window_space;
   assign current_small = current_left[12:3] == 10'd0;
+  assign next_small = next_length[12:3] == 10'd0;
 
   always_comb begin
     count_b = 3'd0;
     b_used = 1'b0;
     b_cut = 1'b0;
+    b_done = 1'b0;
     if (current_kind == STRING_RUN) begin
       count_a = 3'd1;
     end else if (current_small && current_left[2:0] <= window_space) begin
@@ -617,14 +623,36 @@
     a_done = current_small && current_left[2:0] == count_a;
     a_cut = !a_done && cu_last_window && count_a == window_space;
     left_after_a = cu_left - 13'(count_a);
+    room_b = window_space - count_a;
     if (a_done && current_kind != STRING_RUN && count_a < window_space
-        && next_valid && next_kind != STRING_RUN && next_length > 13'(window_space - count_a)) begin
+        && next_valid && (next_kind != STRING_RUN || pix_valid)) begin
       b_used = 1'b1;
-      count_b = window_space - count_a;
-      b_cut = cu_last_window;
+      if (next_kind == STRING_RUN) begin
+        count_b = 3'd1;
+      end else if (next_small && next_length[2:0] <= room_b) begin
+        count_b = next_length[2:0];
+      end else begin
+        count_b = room_b;
+      end
+      b_done = next_small && next_length[2:0] == count_b;
+      b_cut = cu_last_window && !b_done && count_b == room_b;
     end
   end
 
+  // The window is full when A fills it or B takes the rest of it, which B
+  // does unless its string ends short of the window's end. Windows start on
+  // the column grid and a row is a whole number of windows, so a row ends
+  // exactly when a full window is the row's last. The row end so follows
+  // from the column register alone and keeps count_b's sum off the cu_row
+  // and cu_column update.
+  logic window_full;
+  logic row_last_window;
+
+  assign window_full = count_a == window_space
+                       || (b_used && (next_kind == STRING_RUN ? room_b == 3'd1
+                                                               : !(next_small && next_length[2:0] < room_b)));
+  assign row_last_window = 7'(cu_column) + 7'(window_space) == cu_width;
+
   // What the current string does this cycle
   logic current_in_window;
 
@@ -634,7 +662,11 @@
   assign issue = !stall && current_in_window;
   assign b_taken = issue && b_used;
 
-  assign pix_ready = !stall && current_valid && current_kind == STRING_RUN && (cu_state != CU_OPEN || pix_valid) && pix_valid;
+  // A run's pixel is taken by A, or by B when B starts a run. The stall,
+  // which comes late from the staging unit, gates both at the last step
+  // (b_taken is !stall && current_in_window && b_used).
+  assign pix_ready = !stall && ((current_valid && current_kind == STRING_RUN && (cu_state != CU_OPEN || pix_valid) && pix_valid)
+                                || (current_in_window && b_used && next_kind == STRING_RUN));
 
   // Current string leaves this cycle
   logic current_leaves;
@@ -665,11 +697,29 @@
                           && !current_valid && !next_valid && !stall;
   assign boundary_early = boundary_ready && cu_state == CU_OPEN;
 
-  // Feed moves into the next register
-  logic next_free;
-
+  // Feed moves into the next register, or straight into the current one
+  // when the next register is empty or its string ends in this window
+  logic        next_free;
+  logic        enter_from_feed;
+  logic        current_from_feed;
+  logic [1:0]  feed_kind;
+  logic [12:0] feed_length;
+  logic        feed_index_error;
+  logic [23:0] feed_value;
+
+  // Whether the entering string comes from the feed follows from registers
+  // alone: current_from_next already holds !stall, under which b_taken is
+  // current_in_window && b_used. The late current_from_next so selects
+  // between the entering string and the held one, as in 1.0.
   assign next_free = !next_valid || current_from_next;
   assign feed_take = feed_valid && next_free && !boundary_ready;
+  assign enter_from_feed = !next_valid || (current_in_window && b_used && b_done);
+  assign current_from_feed = current_from_next && enter_from_feed;
+
+  assign feed_kind = feed_is_run ? STRING_RUN : (feed_string[17] ? STRING_COPY : STRING_EQUAL);
+  assign feed_length = {1'b0, feed_string[16:5]} + 13'd1;
+  assign feed_index_error = !feed_is_run && !feed_string[17] && !list_read_in_range;
+  assign feed_value = feed_index_error ? 24'h808080 : list_read_value;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -679,11 +729,11 @@
       next_value <= 24'd0;
       next_index_error <= 1'b0;
     end else if (next_free) begin
-      next_valid <= feed_take;
-      next_kind <= feed_is_run ? STRING_RUN : (feed_string[17] ? STRING_COPY : STRING_EQUAL);
-      next_length <= {1'b0, feed_string[16:5]} + 13'd1;
-      next_index_error <= !feed_is_run && !feed_string[17] && !list_read_in_range;
-      next_value <= (!feed_is_run && !feed_string[17] && !list_read_in_range) ? 24'h808080 : list_read_value;
+      next_valid <= feed_take && !current_from_feed;
+      next_kind <= feed_kind;
+      next_length <= feed_length;
+      next_index_error <= feed_index_error;
+      next_value <= feed_value;
     end
   end
 
@@ -692,7 +742,6 @@
       current_valid <= 1'b0;
       current_kind <= STRING_EQUAL;
       current_left <= 13'd0;
-      current_value <= 24'd0;
       current_index_error <= 1'b0;
       current_started <= 1'b0;
       current_dropped <= 1'b0;
@@ -701,19 +750,26 @@
       current_valid <= 1'b1;
       current_kind <= STRING_FILL;
       current_left <= cu_left;
-      current_value <= 24'h808080;
       current_index_error <= 1'b0;
       current_started <= 1'b0;
       current_dropped <= 1'b0;
       current_early <= 1'b1;
     end else if (current_from_next) begin
-      current_valid <= next_valid;
-      current_kind <= next_kind;
-      current_left <= b_taken ? next_length - 13'(count_b) : next_length;
-      current_value <= next_value;
-      current_index_error <= next_index_error;
-      current_started <= b_taken;
-      current_dropped <= b_taken && b_cut;
+      if (enter_from_feed) begin
+        current_valid <= feed_valid && !boundary_ready;
+        current_kind <= feed_kind;
+        current_left <= feed_length;
+        current_index_error <= feed_index_error;
+        current_started <= 1'b0;
+        current_dropped <= 1'b0;
+      end else begin
+        current_valid <= next_valid;
+        current_kind <= next_kind;
+        current_left <= b_taken ? next_length - 13'(count_b) : next_length;
+        current_index_error <= next_index_error;
+        current_started <= b_taken;
+        current_dropped <= b_taken && b_cut;
+      end
       current_early <= 1'b0;
     end else if (!stall && current_valid) begin
       if (issue) begin
@@ -728,6 +784,30 @@
     end
   end
 
+  // A string fed straight into the current register leaves its list value
+  // in next_value, which takes feed_value in the same cycle, and
+  // current_value copies it a cycle later. The list read and the choice of
+  // source so stay off current_value, whose select is as in 1.0 but for
+  // current_fresh, a register.
+  logic current_fresh;
+
+  assign current_value_now = current_fresh ? next_value : current_value;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      current_value <= 24'd0;
+      current_fresh <= 1'b0;
+    end else if (boundary_early) begin
+      current_value <= 24'h808080;
+      current_fresh <= 1'b0;
+    end else begin
+      if (current_from_next || current_fresh) begin
+        current_value <= next_value;
+      end
+      current_fresh <= current_from_feed;
+    end
+  end
+
   // ==========================================================================
   // Boundaries, fetch and close
   // ==========================================================================
@@ -780,7 +860,7 @@
   logic cu_completes;
   logic close_request;
 
-  assign cu_completes = issue && cu_last_window && count_a + count_b == window_space;
+  assign cu_completes = issue && cu_last_window && window_full;
   assign close_request = (cu_completes && cu_last) || (boundary_go && held_type == ITEM_CLOSE && issue_ctu_active);
 
   always_ff @(posedge clk) begin
@@ -856,7 +936,7 @@
         if (cu_completes) begin
           cu_state <= CU_NONE;
         end
-        if (7'(cu_column) + 7'(count_a) + 7'(count_b) == cu_width) begin
+        if (window_full && row_last_window) begin
           cu_column <= 6'd0;
           cu_row <= cu_row + 6'd1;
         end else begin
@@ -907,7 +987,7 @@
     window_b_count <= b_taken ? count_b : 3'd0;
     window_a_kind <= current_kind;
     window_b_kind <= next_kind;
-    window_a_value <= current_value;
+    window_a_value <= current_value_now;
     window_b_value <= next_value;
     window_pixel <= pix_data;
     window_a_start <= !current_started;
diff -ruN a/rtl/spr_staging.sv b/rtl/spr_staging.sv
--- a/rtl/spr_staging.sv
+++ b/rtl/spr_staging.sv
@@ -417,7 +417,6 @@
   logic [2:0] last_chroma_word;
   logic [4:0] last_chroma_row;
   logic [2:0] chroma_word_index;
-  logic       chroma_commit_now;
   logic [3:0] queue_count;
 
   always_comb begin
@@ -429,15 +428,11 @@
     end
   end
 
-  assign chroma_commit_now = last_chroma_valid
-                             && (queue_count == 4'd0
-                                 || !(chroma_valid && chroma_row == last_chroma_row && chroma_word_index == last_chroma_word));
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       last_chroma_valid <= 1'b0;
     end else begin
-      last_chroma_valid <= chroma_valid || (last_chroma_valid && !chroma_commit_now);
+      last_chroma_valid <= chroma_valid;
     end
   end
 
@@ -449,43 +444,60 @@
     end
   end
 
+  // The queue holds only bank and address. A word is read from the staging
+  // buffer as it leaves, so it carries every byte written until then, and a
+  // word that already waits is not queued again. A waiting word must leave
+  // before another row of its parity writes it. Such rows are at least six
+  // windows apart, longer than an entry waits, because the sequencer stops
+  // above two waiting entries.
   localparam int QUEUE_DEPTH = 8;
 
-  logic [41:0] queue_entry [QUEUE_DEPTH];
-  logic [2:0]  queue_write;
-  logic [2:0]  queue_read;
-  logic [7:0]  commit_address_cb;
-  logic [7:0]  commit_address_cr;
-
-  assign commit_address_cb = {last_chroma_slot, last_chroma_row[4:2], 1'b0, last_chroma_word};
-  assign commit_address_cr = {last_chroma_slot, last_chroma_row[4:2], 1'b1, last_chroma_word};
+  logic [9:0] queue_entry [QUEUE_DEPTH];
+  logic [2:0] queue_write;
+  logic [2:0] queue_read;
+  logic [9:0] cb_entry;
+  logic [9:0] cr_entry;
+
+  assign cb_entry = {last_chroma_row[1:0], last_chroma_slot, last_chroma_row[4:2], 1'b0, last_chroma_word};
+  assign cr_entry = {last_chroma_row[1:0], last_chroma_slot, last_chroma_row[4:2], 1'b1, last_chroma_word};
+
+  // A row writes its words in order, so only the two newest entries can
+  // hold the word just written
+  logic cb_waiting;
+  logic cr_waiting;
+
+  assign cb_waiting = (queue_count >= 4'd1 && queue_entry[queue_write - 3'd1] == cb_entry)
+                      || (queue_count >= 4'd2 && queue_entry[queue_write - 3'd2] == cb_entry);
+  assign cr_waiting = (queue_count >= 4'd1 && queue_entry[queue_write - 3'd1] == cr_entry)
+                      || (queue_count >= 4'd2 && queue_entry[queue_write - 3'd2] == cr_entry);
 
   // An empty queue passes the Cb word straight to its bank and keeps only
   // the Cr word, so that both land within the latency budget.
-  logic        queue_bypass;
-  logic [41:0] cb_entry;
-  logic [41:0] cr_entry;
-
-  assign queue_bypass = chroma_commit_now && queue_count == 4'd0;
-  assign cb_entry = {last_chroma_row[1:0], commit_address_cb, cb_buffer[last_chroma_row[0]][last_chroma_word]};
-  assign cr_entry = {last_chroma_row[1:0], commit_address_cr, cr_buffer[last_chroma_row[0]][last_chroma_word]};
+  logic queue_bypass;
+  logic push_cb;
+  logic push_cr;
+
+  assign queue_bypass = last_chroma_valid && queue_count == 4'd0;
+  assign push_cb = last_chroma_valid && queue_count != 4'd0 && !cb_waiting;
+  assign push_cr = last_chroma_valid && !cr_waiting;
 
   always_ff @(posedge clk) begin
-    if (queue_bypass) begin
-      queue_entry[queue_write] <= cr_entry;
-    end else if (chroma_commit_now) begin
+    if (push_cb) begin
       queue_entry[queue_write] <= cb_entry;
-      queue_entry[queue_write + 3'd1] <= cr_entry;
+    end
+    if (push_cr) begin
+      queue_entry[queue_write + 3'(push_cb)] <= cr_entry;
     end
   end
 
-  logic [41:0] commit_entry;
+  logic [9:0] commit_entry;
 
   assign commit_entry = queue_bypass ? cb_entry : queue_entry[queue_read];
   assign chroma_commit_valid = queue_count != 4'd0 || queue_bypass;
-  assign chroma_commit_bank = commit_entry[41:40];
-  assign chroma_commit_address = commit_entry[39:32];
-  assign chroma_commit_data = commit_entry[31:0];
+  assign chroma_commit_bank = commit_entry[9:8];
+  assign chroma_commit_address = commit_entry[7:0];
+  assign chroma_commit_data = commit_entry[3] ? cr_buffer[commit_entry[8]][commit_entry[2:0]]
+                                              : cb_buffer[commit_entry[8]][commit_entry[2:0]];
 
   logic queue_pop;
 
@@ -497,15 +509,11 @@
       queue_read <= 3'd0;
       queue_count <= 4'd0;
     end else begin
-      if (queue_bypass) begin
-        queue_write <= queue_write + 3'd1;
-      end else if (chroma_commit_now) begin
-        queue_write <= queue_write + 3'd2;
-      end
+      queue_write <= queue_write + 3'(push_cb) + 3'(push_cr);
       if (queue_pop) begin
         queue_read <= queue_read + 3'd1;
       end
-      queue_count <= queue_count + (queue_bypass ? 4'd1 : (chroma_commit_now ? 4'd2 : 4'd0)) - {3'd0, queue_pop};
+      queue_count <= queue_count + 4'(push_cb) + 4'(push_cr) - {3'd0, queue_pop};
     end
   end
 
