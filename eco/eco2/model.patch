diff -ru a/model/pdr_model_pkg.sv b/model/pdr_model_pkg.sv
--- a/model/pdr_model_pkg.sv
+++ b/model/pdr_model_pkg.sv
@@ -710,4 +710,324 @@
     if (newest < oldest) newest = oldest;
   endfunction
 
+  // ==========================================================================
+  // Stall flags
+  // ==========================================================================
+  // Pins as the bench samples them at one rising clk edge
+  typedef struct {
+    realtime when;
+    logic    rst_n;
+    logic    test_mode;
+    logic    fig_valid;
+    logic    fig_ready;
+    logic    fig_last;
+    logic    link_valid;
+    logic    link_credit;
+  } stall_pins_t;
+
+  typedef enum int {
+    SET_NEVER,
+    SET_MAYBE,
+    SET_SURE
+  } stall_set_e;
+
+  typedef enum int {
+    ACCESS_READ,
+    ACCESS_CLEAR
+  } stall_access_e;
+
+  // A STATUS read or a CLEAR, from its request to its acknowledge. One cut by
+  // a register-port reset may or may not have acted.
+  typedef struct {
+    stall_access_e kind;
+    realtime       request;
+    realtime       acknowledge;
+    bit            acknowledged;
+    bit            optional;
+  } stall_access_t;
+
+  // A history of the flags packs into an int: the flags, whether the CLEAR in
+  // flight has acted, and the STATUS bits 6:5 and 3:0 that the read in flight
+  // has taken (bits 22:16)
+  localparam int STATE_CREDIT  = 1;
+  localparam int STATE_FIG     = 2;
+  localparam int STATE_CLEARED = 4;
+  localparam int STATE_SAMPLED = 8;
+  localparam int WORD_SHIFT    = 16;
+  localparam int STATUS_SEEN   = 32'h6F;
+
+  class pdr_stall_model;
+
+    // Samples not yet taken into the flags. An edge is taken once the next
+    // one is sampled, because a beat at the pins shows its read two edges late.
+    stall_pins_t pending[$];
+
+    // Credit counter and frames as the pins show them
+    int   credits        = CREDITS;
+    int   issued         = 0;
+    int   tiles_complete = 0;
+    bit   reset_before   = 1;
+    logic rst_n_before[2]  = '{1'b0, 1'b0};
+    logic credit_before[2] = '{1'b0, 1'b0};
+
+    // Every history of the flags that the pins and the accesses allow. Both
+    // flags are unknown until the first core reset.
+    int states[$] = '{0, 1, 2, 3};
+
+    // Accesses in time order, and a read whose word waits for its data
+    stall_access_t accesses[$];
+    bit            read_taken = 0;
+    string         problem    = "";
+
+    // Statistics
+    int sure_edges[2]  = '{0, 0};
+    int maybe_edges[2] = '{0, 0};
+    int reads_open     = 0;
+
+    static function automatic void add_state(ref int list[$], input int state);
+      foreach (list[i]) if (list[i] == state) return;
+      list.push_back(state);
+    endfunction
+
+    function int word_of(int state);
+      return ((state & (STATE_CREDIT | STATE_FIG)) << 5) | credits;
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Pins
+    // ------------------------------------------------------------------------
+    function void sample(stall_pins_t pins);
+      pending.push_back(pins);
+      advance();
+    endfunction
+
+    // Edges inside an access wait until its acknowledge time is known
+    function void advance();
+      while (pending.size() >= 2) begin
+        if (accesses.size() > 0) begin
+          if (accesses[0].acknowledged && pending[0].when > accesses[0].acknowledge) begin
+            finish_access();
+            continue;
+          end
+          if (!accesses[0].acknowledged && pending[0].when >= accesses[0].request) break;
+        end
+        take_edge();
+      end
+    endfunction
+
+    function void take_edge();
+      stall_pins_t pins;
+      bit          issue;
+      bit          reset_edge;
+      bit          during;
+      bit          reading;
+      bit          clearing;
+      stall_set_e  credit_set;
+      stall_set_e  fig_set;
+      int          next_states[$];
+
+      pins = pending.pop_front();
+
+      // Counter after the edge before this one. A read issued there shows as
+      // a beat at the next edge, and a credit counts two edges after the pin.
+      issue = pending[0].link_valid === 1'b1;
+      if (reset_before) begin
+        credits = CREDITS;
+        issued  = 0;
+      end else begin
+        if (issue && credit_before[1] !== 1'b1) begin
+          credits--;
+        end else if (!issue && credit_before[1] === 1'b1 && credits < CREDITS) begin
+          credits++;
+        end
+        if (issue) issued++;
+      end
+
+      // The pin resets the core directly in test mode, else edges E + 2 to F + 1
+      if (pins.test_mode === 1'b1) begin
+        reset_edge = pins.rst_n !== 1'b1;
+      end else begin
+        reset_edge = rst_n_before[1] !== 1'b1;
+      end
+
+      // Set conditions. A frame is surely full inside it. Between frames the
+      // next one may be full once its tile's last record was accepted.
+      credit_set = SET_NEVER;
+      fig_set    = SET_NEVER;
+      if (!reset_edge) begin
+        if (credits == 0) begin
+          if (issued % TILE_BEATS != 0) begin
+            credit_set = SET_SURE;
+          end else if (tiles_complete > issued / TILE_BEATS) begin
+            credit_set = SET_MAYBE;
+          end
+        end
+        if (pins.fig_valid === 1'b1 && pins.fig_ready === 1'b0) begin
+          fig_set = SET_SURE;
+        end else if (pins.fig_valid !== 1'b0 && pins.fig_ready !== 1'b1) begin
+          fig_set = SET_MAYBE;
+        end
+      end
+      if (credit_set == SET_SURE) sure_edges[0]++;
+      if (credit_set == SET_MAYBE) maybe_edges[0]++;
+      if (fig_set == SET_SURE) sure_edges[1]++;
+      if (fig_set == SET_MAYBE) maybe_edges[1]++;
+
+      // Every choice that the edge allows: the read taking its word, the CLEAR
+      // acting (never inside a core reset), and a flag set where it may be
+      during = 0;
+      if (accesses.size() > 0) begin
+        during = pins.when >= accesses[0].request &&
+                 (!accesses[0].acknowledged || pins.when <= accesses[0].acknowledge);
+      end
+      reading  = during && accesses[0].kind == ACCESS_READ;
+      clearing = during && accesses[0].kind == ACCESS_CLEAR && !reset_edge;
+      foreach (states[i]) begin
+        int state;
+        state = states[i];
+        for (int take = 0; take < 2; take++) begin
+          if (take && !(reading && (state & STATE_SAMPLED) == 0)) continue;
+          for (int clear = 0; clear < 2; clear++) begin
+            if (clear && !(clearing && (state & STATE_CLEARED) == 0)) continue;
+            for (int credit = 0; credit < 2; credit++) begin
+              if (credit && credit_set == SET_NEVER) continue;
+              if (!credit && credit_set == SET_SURE) continue;
+              for (int fig = 0; fig < 2; fig++) begin
+                int next;
+                if (fig && fig_set == SET_NEVER) continue;
+                if (!fig && fig_set == SET_SURE) continue;
+                next = state;
+                if (take) next = next | STATE_SAMPLED | (word_of(state) << WORD_SHIFT);
+                if (clear) next = next | STATE_CLEARED;
+                if (reset_edge || clear) begin
+                  next = next & ~(STATE_CREDIT | STATE_FIG);
+                end else begin
+                  next = next | (credit ? STATE_CREDIT : 0) | (fig ? STATE_FIG : 0);
+                end
+                add_state(next_states, next);
+              end
+            end
+          end
+        end
+      end
+      states = next_states;
+
+      // History for the edges that follow
+      if (reset_edge) begin
+        tiles_complete = 0;
+      end else if (pins.fig_valid === 1'b1 && pins.fig_ready === 1'b1 && pins.fig_last === 1'b1) begin
+        tiles_complete++;
+      end
+      reset_before     = reset_edge;
+      rst_n_before[1]  = rst_n_before[0];
+      rst_n_before[0]  = pins.rst_n;
+      credit_before[1] = credit_before[0];
+      credit_before[0] = pins.link_credit;
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Register accesses
+    // ------------------------------------------------------------------------
+    // An access ends where the next one begins at the latest
+    function void open(stall_access_e kind, realtime request_time);
+      stall_access_t access;
+      if (read_taken) drop_word();
+      foreach (accesses[i]) begin
+        if (!accesses[i].acknowledged) begin
+          problem = "an access began before the one in flight ended";
+          accesses[i].acknowledged = 1;
+          accesses[i].optional     = 1;
+          accesses[i].acknowledge  = request_time;
+        end
+        if (accesses[i].acknowledge > request_time) accesses[i].acknowledge = request_time;
+      end
+      access.kind         = kind;
+      access.request      = request_time;
+      access.acknowledge  = 0;
+      access.acknowledged = 0;
+      access.optional     = 0;
+      accesses.push_back(access);
+    endfunction
+
+    function void close(realtime ack_time);
+      if (accesses.size() == 0) return;
+      accesses[accesses.size() - 1].acknowledge  = ack_time;
+      accesses[accesses.size() - 1].acknowledged = 1;
+      advance();
+    endfunction
+
+    // An access cut by a register-port reset may have acted until end_time
+    function void cut(realtime end_time);
+      if (accesses.size() == 0) return;
+      accesses[accesses.size() - 1].acknowledge  = end_time;
+      accesses[accesses.size() - 1].acknowledged = 1;
+      accesses[accesses.size() - 1].optional     = 1;
+      advance();
+    endfunction
+
+    function bit settled();
+      return accesses.size() == 0;
+    endfunction
+
+    function void finish_access();
+      stall_access_t access;
+      int            kept[$];
+      access = accesses.pop_front();
+      foreach (states[i]) begin
+        int state;
+        state = states[i];
+        if (access.kind == ACCESS_CLEAR && !access.optional && (state & STATE_CLEARED) == 0) continue;
+        if (access.kind == ACCESS_READ && !access.optional && (state & STATE_SAMPLED) == 0) continue;
+        state = state & ~STATE_CLEARED;
+        if (access.kind == ACCESS_READ && access.optional) state = state & (STATE_CREDIT | STATE_FIG);
+        add_state(kept, state);
+      end
+      if (kept.size() == 0) begin
+        problem = "no history of the flags fits the access window";
+        foreach (states[i]) add_state(kept, states[i] & (STATE_CREDIT | STATE_FIG));
+      end
+      states = kept;
+      if (access.kind == ACCESS_READ && !access.optional) read_taken = 1;
+    endfunction
+
+    function void drop_word();
+      int kept[$];
+      foreach (states[i]) add_state(kept, states[i] & (STATE_CREDIT | STATE_FIG));
+      states     = kept;
+      read_taken = 0;
+    endfunction
+
+    // Checks the STATUS word of the last read, bits 6:5 and 3:0, and keeps only
+    // the histories that give it. allowed lists the words that would pass.
+    function bit observe(logic [31:0] data, output string allowed);
+      int kept[$];
+      int words[$];
+      bit found;
+      allowed = "";
+      found   = 0;
+      foreach (states[i]) begin
+        int word;
+        word = (states[i] >> WORD_SHIFT) & STATUS_SEEN;
+        if ((states[i] & STATE_SAMPLED) == 0) continue;
+        add_state(words, word);
+        if (word == (int'(data[6:0]) & STATUS_SEEN)) begin
+          found = 1;
+          add_state(kept, states[i] & (STATE_CREDIT | STATE_FIG));
+        end
+      end
+      foreach (words[i]) begin
+        allowed = {allowed, (i > 0) ? ", " : "", $sformatf("0x%02h", words[i])};
+      end
+      if (words.size() > 1) reads_open++;
+      read_taken = 0;
+      if (!found) begin
+        states = '{int'(data[6:5])};
+        return 0;
+      end
+      states = kept;
+      return 1;
+    endfunction
+
+  endclass
+
 endpackage
