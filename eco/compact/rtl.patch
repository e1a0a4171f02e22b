diff -ruN a/rtl/tlb_prt.sv b/rtl/tlb_prt.sv
--- a/rtl/tlb_prt.sv
+++ b/rtl/tlb_prt.sv
@@ -21,6 +21,8 @@
   output logic [RID_W-1:0] found_rid,
   output logic [TYPE_W-1:0] found_type,
   input  logic take,
+  input  logic [PORTS-1:0] block_next,
+  input  logic pass_start,
 
   output logic busy
 );
@@ -77,13 +79,31 @@
   // entries of the walker being answered, registered without the entry taken in this cycle
   // An entry written in this cycle is seen a cycle late. The search then ends early, and the
   // walker's count keeps it up for another search.
+  // An entry whose port has a response between the table and its queue in the next cycle is
+  // left out, so a port never has two responses in flight and a held port holds back no other.
   logic [PRT_DEPTH-1:0] match_q;
+  logic [PRT_DEPTH-1:0] current;
+  logic [PRT_DEPTH-1:0] current_next;
 
+  // Only entries present when the pass began are answered in it, so the entries that join in the
+  // meantime can't hold back a walker later in the order.
   for (genvar e = 0; e < PRT_DEPTH; e++) begin : g_entry
+    logic [PORT_W-1:0] entry_port;
+
+    assign entry_port = entry_request[e][REQUEST_W-1 -: PORT_W];
     assign entry_match[e] = match_q[e];
+    assign current_next[e] = pass_start ? entry_valid[e] : current[e] & !(take & selected[e]);
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        current[e] <= 1'b0;
+      end else begin
+        current[e] <= current_next[e];
+      end
+    end
 
     always_ff @(posedge clk) begin
-      match_q[e] <= entry_valid[e] & (entry_walker[e] == search_walker) & !(take & selected[e]);
+      match_q[e] <= entry_valid[e] & current_next[e] & (entry_walker[e] == search_walker) & !(take & selected[e]) & !block_next[entry_port];
     end
 
     always_ff @(posedge clk) begin
diff -ruN a/rtl/tlb_walk.sv b/rtl/tlb_walk.sv
--- a/rtl/tlb_walk.sv
+++ b/rtl/tlb_walk.sv
@@ -124,6 +124,8 @@
   logic [RID_W-1:0] found_rid;
   logic [TYPE_W-1:0] found_type;
   logic take;
+  logic [PORTS-1:0] block_next;
+  logic pass_start;
 
   // command
   logic mark_valid;
@@ -322,6 +324,8 @@
     .found_rid(found_rid),
     .found_type(found_type),
     .take(take),
+    .block_next(block_next),
+    .pass_start(pass_start),
     .busy(prt_busy)
   );
 
@@ -529,6 +533,8 @@
     .found_rid(found_rid),
     .found_type(found_type),
     .take(take),
+    .block_next(block_next),
+    .pass_start(pass_start),
     .mark(mark_valid),
     .wrsp_valid(wrsp_valid),
     .wrsp_port(wrsp_port),
diff -ruN a/rtl/tlb_walk_rsp.sv b/rtl/tlb_walk_rsp.sv
--- a/rtl/tlb_walk_rsp.sv
+++ b/rtl/tlb_walk_rsp.sv
@@ -19,6 +19,8 @@
   input  logic [RID_W-1:0] found_rid,
   input  logic [TYPE_W-1:0] found_type,
   output logic take,
+  output logic [PORTS-1:0] block_next,
+  output logic pass_start,
   input  logic mark,
 
   output logic wrsp_valid,
@@ -93,11 +95,19 @@
   localparam int RESULT_W = PPN_W + 6;
 
   logic search_load;
+  logic wrap;
+  logic hold_valid;
+  logic send_valid;
   logic [WALKERS-1:0][RESULT_W-1:0] walker_result;
   logic [PPN_W-1:0] search_ppn;
   logic [1:0] search_size;
   logic [1:0] search_perm;
   logic [1:0] search_status;
+  logic search_end;
+
+  // A search ends in the first cycle that finds nothing while the hold and send registers are empty,
+  // because a port's next entry stays hidden while its response is on its way to the queue.
+  assign search_end = !found & !hold_valid & !send_valid;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -107,21 +117,26 @@
       search_load <= !search_load & !search_valid & next_found;
       if (search_load) begin
         search_valid <= 1'b1;
-      end else if (!found) begin
+      end else if (search_end) begin
         search_valid <= 1'b0;
       end
     end
   end
 
   // reset to the last walker, so that the order starts at walker 0
+  // a pass starts when the order comes round to the lowest walker again
   always_ff @(posedge clk) begin
     if (rst) begin
       search_walker <= WALKER_W'(WALKERS - 1);
+      wrap <= 1'b1;
     end else if (!search_load & !search_valid) begin
       search_walker <= next_index;
+      wrap <= !after_found;
     end
   end
 
+  assign pass_start = search_load & wrap;
+
   // walk result selected by group in the load cycle, across the groups at the take
   for (genvar i = 0; i < WALKERS; i++) begin : g_result
     assign walker_result[i] = {walker_ppn[i], walker_size[i], walker_perm[i], walker_status[i]};
@@ -150,10 +165,10 @@
   end
 
   // held request with its walk result
-  logic send_valid;
-  logic send_load;
   logic send_stale;
-  logic hold_valid;
+  logic send_free;
+  logic hold_send;
+  logic bounce;
   logic hold_load;
   logic [PORT_W-1:0] hold_port;
   logic [RID_W-1:0] hold_rid;
@@ -166,12 +181,43 @@
   logic [1:0] checked_status;
   logic translated;
 
+  // parked responses, one per port
+  logic [PORTS-1:0] park_valid;
+  logic [PORTS-1:0][RID_W-1:0] park_rid;
+  logic [PORTS-1:0][PPN_W-1:0] park_ppn;
+  logic [PORTS-1:0][1:0] park_size;
+  logic [PORTS-1:0][1:0] park_perm;
+  logic [PORTS-1:0][1:0] park_status;
+  logic [PORTS-1:0] park_stale;
+  logic [PORTS-1:0] park_ready;
+  logic [PORTS-1:0] park_pick;
+  logic park_found;
+  logic [PORTS-1:0] bounce_port;
+
   assign send_valid = |wrsp_want;
   assign wrsp_valid = |(wrsp_want & wrsp_space);
-  assign send_load = !send_valid | wrsp_valid;
-  assign hold_load = !hold_valid | send_load;
+  assign bounce = send_valid & !wrsp_valid;
+  assign send_free = !send_valid | wrsp_valid;
+  assign hold_load = !hold_valid | send_free;
+  assign hold_send = hold_valid & send_free;
+  assign park_ready = park_valid & wrsp_space & {PORTS{!hold_send}};
   assign take = search_valid & found & hold_load;
 
+  tlb_first_one #(
+    .WIDTH(PORTS)
+  ) u_park_select (
+    .request(park_ready),
+    .grant(park_pick),
+    .found(park_found)
+  );
+
+  // a port is in flight from its take until its queue has the response; the cycle after any take
+  // finds nothing, to keep the request select out of the mask
+  for (genvar p = 0; p < PORTS; p++) begin : g_block
+    assign bounce_port[p] = bounce & (wrsp_port == PORT_W'(p));
+    assign block_next[p] = take | (hold_valid & (hold_port == PORT_W'(p))) | park_valid[p] | bounce_port[p];
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       hold_valid <= 1'b0;
@@ -212,17 +258,54 @@
 
   assign translated = (hold_status == STATUS_OK);
 
+  // A response that finds no space in its queue moves to its port's park, so the send register is
+  // free again in the next cycle. The held request goes first, and a parked response with space takes
+  // the send register when the hold register does not, which keeps the take as it was.
+  for (genvar p = 0; p < PORTS; p++) begin : g_park
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        park_valid[p] <= 1'b0;
+      end else begin
+        park_valid[p] <= (park_valid[p] & !park_pick[p]) | bounce_port[p];
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (bounce_port[p]) begin
+        park_rid[p] <= wrsp_rid;
+        park_ppn[p] <= wrsp_ppn;
+        park_size[p] <= wrsp_size;
+        park_perm[p] <= wrsp_perm;
+        park_status[p] <= wrsp_status;
+      end
+    end
+
+    // a command's mark makes every response between the table and its queue stale, since none
+    // of them names its VMID, so the acknowledge waits until they are queued
+    always_ff @(posedge clk) begin
+      if (bounce_port[p]) begin
+        park_stale[p] <= send_stale | mark;
+      end else if (mark) begin
+        park_stale[p] <= 1'b1;
+      end
+    end
+  end
+
   // response register
   always_ff @(posedge clk) begin
     if (rst) begin
       wrsp_want <= '0;
-    end else if (send_load) begin
-      wrsp_want <= hold_valid ? (PORTS'(1) << hold_port) : '0;
+    end else if (hold_send) begin
+      wrsp_want <= PORTS'(1) << hold_port;
+    end else if (park_found) begin
+      wrsp_want <= park_pick;
+    end else begin
+      wrsp_want <= '0;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (send_load & hold_valid) begin
+    if (hold_send) begin
       wrsp_port <= hold_port;
       wrsp_rid <= hold_rid;
       wrsp_ppn <= translated ? hold_ppn : '0;
@@ -230,13 +313,25 @@
       wrsp_perm <= translated ? hold_perm : 2'd0;
       wrsp_status <= checked_status;
       send_stale <= hold_stale | mark;
+    end else if (park_found) begin
+      for (int p = 0; p < PORTS; p++) begin
+        if (park_pick[p]) begin
+          wrsp_port <= PORT_W'(p);
+          wrsp_rid <= park_rid[p];
+          wrsp_ppn <= park_ppn[p];
+          wrsp_size <= park_size[p];
+          wrsp_perm <= park_perm[p];
+          wrsp_status <= park_status[p];
+          send_stale <= park_stale[p] | mark;
+        end
+      end
     end else if (mark) begin
       send_stale <= 1'b1;
     end
   end
 
-  assign stale_pending = (hold_valid & hold_stale) | (send_valid & send_stale);
+  assign stale_pending = (hold_valid & hold_stale) | (send_valid & send_stale) | (|(park_valid & park_stale));
   assign fault_event = wrsp_valid & (wrsp_status != STATUS_OK);
-  assign busy = search_load | search_valid | hold_valid | send_valid | answered;
+  assign busy = search_load | search_valid | hold_valid | send_valid | (|park_valid) | answered;
 
 endmodule
