package msc_tb_board;

  import msc_pkg::*;
  import msc_tb_pkg::*;

  // a racing lookup was taken before the DONE of a SWEEP, and may get its normal or its closed-state answer
  typedef enum int {MODE_OPEN, MODE_CLOSED, MODE_UNKNOWN, MODE_RACING} port_mode_t;

  typedef struct packed {
    logic [2:0]  opcode;
    logic [39:0] addr;
    line_t       data;
  } response_t;

  typedef struct {
    int               port;
    logic [7:0]       id;
    logic [2:0]       opcode;
    logic [39:0]      addr;
    line_t            data;
    bit               accepted;
    bit               finished;
    bit               dropped;
    longint           t_shown;
    longint           t_acc;
    longint           t_fin;
    port_mode_t       mode;
    int               event_index;
    int               victims_expected;
    line_copy_t [1:0] victim;
    bit [1:0]         victim_seen;
    int               victims_received;
    logic [2:0]       rsp_opcode;
    line_t            rsp_data;
    bit               deferred;
    int               got_count;
    logic [39:0]      got_addr0;
    logic [39:0]      got_addr1;
    line_t            got_data0;
    line_t            got_data1;
  } request_t;

  typedef struct {
    int              rq;
    int              port;
    longint          t_acc;
    int              slice;
    int              cand_count;
    int              cand_key0;
    int              cand_key1;
    int              written_count;
    int              key0;
    int              key1;
    slot_t           after0;
    slot_t           after1;
    slot_t           before0;
    slot_t           before1;
    burst_t          burst0;
    burst_t          burst1;
    bit              writeback;
    logic [39:0]     addr;
    line_t           data;
    bit              cancelled;
  } event_t;

  function automatic bit is_cfg(logic [2:0] opcode);
    return opcode == OP_CFG_WR || opcode == OP_CFG_RD;
  endfunction

  function automatic bit is_cache_op(logic [2:0] opcode);
    return opcode == OP_LOOKUP || opcode == OP_INSTALL || opcode == OP_WRITEBACK;
  endfunction

  function automatic bit is_final(logic [2:0] opcode);
    return opcode != RSP_VICTIM;
  endfunction

  function automatic int set_key(int slice, logic [22:0] set);
    return (slice << 23) | int'(set);
  endfunction

  class scoreboard;

    request_t    reqs[$];
    event_t      events[$];
    slot_t       state[int];
    slot_t       origin[int];
    int          history[int][$];
    int          written[int];
    bit          stale[int];
    burst_t      mirror[int];
    int          candidates[int];
    line_t       mem[logic [39:0]];
    line_t       truth[logic [39:0]];
    line_t       truth_base[logic [39:0]];
    int          wb_events[logic [39:0]][$];
    int          outstanding[2][int];
    int          line_order[2][logic [39:0]][$];
    logic [4:0]  instance_number;
    int          errors;
    int          error_limit;
    int          lookups_answered;
    longint      answer_times[$];
    int          duplicate_writes;
    bit          verbose;
    bit          held_key[int];
    burst_t      held_writes[int][$];

    function new();
      errors = 0;
      error_limit = 25;
      lookups_answered = 0;
      duplicate_writes = 0;
      instance_number = '0;
      verbose = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit) $display("BENCH ERROR: %s", text);
    endfunction

    function line_t memory_value(logic [39:0] a);
      if (mem.exists(a)) return mem[a];
      return memory_data(a);
    endfunction

    function line_t truth_value(logic [39:0] a);
      if (truth.exists(a)) return truth[a];
      return memory_value(a);
    endfunction

    function line_t truth_origin(logic [39:0] a);
      if (truth_base.exists(a)) return truth_base[a];
      return memory_data(a);
    endfunction

    function slot_t slot_at(int key);
      if (state.exists(key)) return state[key];
      return slot_empty();
    endfunction

    function string req_text(int rq);
      string op;
      case (reqs[rq].opcode)
        OP_LOOKUP: op = "LOOKUP";
        OP_INSTALL: op = "INSTALL";
        OP_WRITEBACK: op = "WRITEBACK";
        OP_CFG_WR: op = "CFG_WR";
        OP_CFG_RD: op = "CFG_RD";
        default: op = $sformatf("OP%0d", reqs[rq].opcode);
      endcase
      return $sformatf("%s port %0d id %0d addr %010h (slice %0d, accepted at %0d)", op, reqs[rq].port,
                       reqs[rq].id, reqs[rq].addr, slice_of(reqs[rq].addr), reqs[rq].t_acc);
    endfunction

    // requests

    function int new_request(int port, logic [2:0] opcode, logic [39:0] addr, line_t data);
      request_t r;
      r.port = port;
      r.id = '0;
      r.opcode = opcode;
      r.addr = addr;
      r.data = data;
      r.accepted = 0;
      r.finished = 0;
      r.dropped = 0;
      r.t_shown = -1;
      r.t_acc = -1;
      r.t_fin = -1;
      r.mode = MODE_OPEN;
      r.event_index = -1;
      r.victims_expected = 0;
      r.victim = '0;
      r.victim_seen = '0;
      r.victims_received = 0;
      r.rsp_opcode = '0;
      r.rsp_data = '0;
      r.deferred = 0;
      r.got_count = 0;
      r.got_addr0 = '0;
      r.got_addr1 = '0;
      r.got_data0 = '0;
      r.got_data1 = '0;
      reqs.push_back(r);
      return reqs.size() - 1;
    endfunction

    function bit id_free(int port, logic [7:0] id);
      return !outstanding[port].exists(int'(id));
    endfunction

    function void candidate_keys(int rq, output int count, output int key0, output int key1);
      lnum_t l;
      int slice;
      l = lnum_of(reqs[rq].addr);
      slice = slice_of(reqs[rq].addr);
      key0 = set_key(slice, tsi_set(l));
      key1 = set_key(slice, bai_set(l));
      count = (key0 == key1) ? 1 : 2;
    endfunction

    function void count_candidates(int rq, int delta);
      int count;
      int key0;
      int key1;
      candidate_keys(rq, count, key0, key1);
      if (!candidates.exists(key0)) candidates[key0] = 0;
      candidates[key0] += delta;
      if (count == 2) begin
        if (!candidates.exists(key1)) candidates[key1] = 0;
        candidates[key1] += delta;
      end
    endfunction

    function void accept(int rq, longint t, port_mode_t mode);
      int port;
      port = reqs[rq].port;
      if (!id_free(port, reqs[rq].id)) fail($sformatf("bench reused id %0d on port %0d", reqs[rq].id, port));
      reqs[rq].accepted = 1;
      reqs[rq].t_acc = t;
      reqs[rq].mode = mode;
      outstanding[port][int'(reqs[rq].id)] = rq;
      if (!is_cache_op(reqs[rq].opcode)) return;
      line_order[port][reqs[rq].addr].push_back(rq);
      if (mode == MODE_RACING && reqs[rq].opcode != OP_LOOKUP)
        fail($sformatf("bench: %s races a sweep, which only lookups may", req_text(rq)));
      if (mode == MODE_CLOSED) begin
        if (reqs[rq].opcode == OP_WRITEBACK) begin
          truth[reqs[rq].addr] = reqs[rq].data;
          truth_base[reqs[rq].addr] = reqs[rq].data;
        end
        return;
      end
      count_candidates(rq, 1);
      if (reqs[rq].opcode != OP_LOOKUP && !reqs[rq].deferred) apply(rq);
    endfunction

    function void apply(int rq);
      lnum_t l;
      int slice;
      int key_t;
      int key_b;
      slot_t slot_tsi;
      slot_t slot_bai;
      slot_t old_tsi;
      slot_t old_bai;
      line_copy_t victim0;
      line_copy_t victim1;
      bit writeback;
      bit changed;
      event_t e;
      l = lnum_of(reqs[rq].addr);
      slice = slice_of(reqs[rq].addr);
      key_t = set_key(slice, tsi_set(l));
      key_b = set_key(slice, bai_set(l));
      if ((stale.exists(key_t) && stale[key_t]) || (stale.exists(key_b) && stale[key_b]))
        fail($sformatf("bench sent a request to a set left unswept after reset: %s", req_text(rq)));
      old_tsi = slot_at(key_t);
      old_bai = slot_at(key_b);
      slot_tsi = old_tsi;
      slot_bai = old_bai;
      writeback = (reqs[rq].opcode == OP_WRITEBACK);
      if (writeback) truth[reqs[rq].addr] = reqs[rq].data;
      changed = apply_writer(writeback, l, reqs[rq].data, slot_tsi, slot_bai, victim0, victim1);
      reqs[rq].victims_expected = 0;
      if (victim0.valid) begin
        reqs[rq].victim[0] = victim0;
        reqs[rq].victims_expected = 1;
      end
      if (victim1.valid) begin
        reqs[rq].victim[1] = victim1;
        reqs[rq].victims_expected = 2;
      end
      if (!changed) begin
        reqs[rq].event_index = -1;
        return;
      end
      e.rq = rq;
      e.port = reqs[rq].port;
      e.t_acc = reqs[rq].t_acc;
      e.slice = slice;
      candidate_keys(rq, e.cand_count, e.cand_key0, e.cand_key1);
      e.writeback = writeback;
      e.addr = reqs[rq].addr;
      e.data = reqs[rq].data;
      e.cancelled = 0;
      e.key0 = -1;
      e.key1 = -1;
      e.written_count = 0;
      e.after0 = slot_empty();
      e.after1 = slot_empty();
      e.before0 = slot_empty();
      e.before1 = slot_empty();
      e.burst0 = '0;
      e.burst1 = '0;
      // the target set is written always, the other set only when a copy there is invalidated
      if (key_t == key_b) begin
        e.key0 = key_t;
        e.after0 = slot_tsi;
        e.before0 = old_tsi;
        e.written_count = 1;
      end else if (fits_half(reqs[rq].data)) begin
        e.key0 = key_b;
        e.after0 = slot_bai;
        e.before0 = old_bai;
        e.written_count = 1;
        if (slot_tsi != old_tsi) begin
          e.key1 = key_t;
          e.after1 = slot_tsi;
          e.before1 = old_tsi;
          e.written_count = 2;
        end
      end else begin
        e.key0 = key_t;
        e.after0 = slot_tsi;
        e.before0 = old_tsi;
        e.written_count = 1;
        if (slot_bai != old_bai) begin
          e.key1 = key_b;
          e.after1 = slot_bai;
          e.before1 = old_bai;
          e.written_count = 2;
        end
      end
      e.burst0 = slot_burst(e.after0);
      e.burst1 = slot_burst(e.after1);
      events.push_back(e);
      reqs[rq].event_index = events.size() - 1;
      history[e.key0].push_back(events.size() - 1);
      state[e.key0] = e.after0;
      if (e.written_count == 2) begin
        history[e.key1].push_back(events.size() - 1);
        state[e.key1] = e.after1;
      end
      if (writeback) wb_events[reqs[rq].addr].push_back(events.size() - 1);
      if (verbose) $display("[board] event %0d: %s -> %s", events.size() - 1, req_text(rq), slot_text(e.after0));
    endfunction

    // an open-mode guess that turned out to be closed is taken back; nothing else touched its sets
    function void cancel(int rq);
      int ev;
      ev = reqs[rq].event_index;
      count_candidates(rq, -1);
      reqs[rq].victims_expected = 0;
      if (ev < 0) return;
      events[ev].cancelled = 1;
      if (history[events[ev].key0][$] != ev) fail("bench: cancelled event is not the last of its set");
      void'(history[events[ev].key0].pop_back());
      state[events[ev].key0] = events[ev].before0;
      if (events[ev].written_count == 2) begin
        void'(history[events[ev].key1].pop_back());
        state[events[ev].key1] = events[ev].before1;
      end
      if (events[ev].writeback) void'(wb_events[events[ev].addr].pop_back());
      reqs[rq].event_index = -1;
    endfunction

    // reset drops every accepted request and the cache; main memory stays
    function void reset();
      foreach (reqs[i]) begin
        if (reqs[i].accepted && !reqs[i].finished) reqs[i].dropped = 1;
      end
      outstanding[0].delete();
      outstanding[1].delete();
      line_order[0].delete();
      line_order[1].delete();
      candidates.delete();
      history.delete();
      written.delete();
      state.delete();
      wb_events.delete();
      foreach (truth[a]) begin
        truth[a] = memory_value(a);
        truth_base[a] = memory_value(a);
      end
      foreach (mirror[key]) stale[key] = 1;
    endfunction

    function void sweep(int sets);
      int key;
      for (int slice = 0; slice < 4; slice++) begin
        for (int s = 0; s < sets; s++) begin
          key = set_key(slice, s);
          state[key] = slot_empty();
          if (stale.exists(key)) stale.delete(key);
          if (history.exists(key)) fail("bench: sweep over a set with events");
        end
      end
    endfunction

    // main memory traffic

    function void dram_read(int slice, logic [22:0] set);
      int key;
      key = set_key(slice, set);
      if (!candidates.exists(key) || candidates[key] <= 0)
        fail($sformatf("DRAM read of slice %0d set %06h that no outstanding request needs", slice, set));
    endfunction

    function void dram_write(int slice, logic [22:0] set, burst_t b, longint t);
      int key;
      int position;
      int found;
      int ev;
      burst_t expected;
      key = set_key(slice, set);
      mirror[key] = b;
      if (held_key.exists(key)) begin
        held_writes[key].push_back(b);
        return;
      end
      if (!written.exists(key)) written[key] = 0;
      position = written[key];
      found = -1;
      if (history.exists(key)) begin
        for (int j = position; j < history[key].size(); j++) begin
          ev = history[key][j];
          expected = (events[ev].key0 == key) ? events[ev].burst0 : events[ev].burst1;
          if (expected == b) begin
            found = j;
            break;
          end
        end
      end
      if (found == position) begin
        written[key] = position + 1;
        return;
      end
      if (found > position) begin
        fail($sformatf("DRAM write of slice %0d set %06h at %0d skipped %0d earlier version(s) of the slot",
                       slice, set, t, found - position));
        written[key] = found + 1;
        return;
      end
      if (position > 0) begin
        ev = history[key][position - 1];
        expected = (events[ev].key0 == key) ? events[ev].burst0 : events[ev].burst1;
        if (expected == b) begin
          duplicate_writes++;
          return;
        end
      end
      if (history.exists(key) && position < history[key].size()) begin
        ev = history[key][position];
        expected = (events[ev].key0 == key) ? events[ev].burst0 : events[ev].burst1;
        fail($sformatf("DRAM write of slice %0d set %06h at %0d: wrote %s, expected %s for %s", slice, set, t,
                       burst_text(b), burst_text(expected), req_text(events[ev].rq)));
        written[key] = position + 1;
      end else begin
        fail($sformatf("DRAM write of slice %0d set %06h at %0d that no request explains: %s", slice, set, t,
                       burst_text(b)));
      end
    endfunction

    // order between events of one slice, as far as the fabric side can know it
    // a is the older event
    function bit ordered_before(int a, int b);
      int rq_a;
      if (events[a].port == events[b].port) return 1;
      if (events[a].cand_key0 == events[b].cand_key0 || events[a].cand_key0 == events[b].cand_key1) return 1;
      if (events[a].cand_count == 2 &&
          (events[a].cand_key1 == events[b].cand_key0 || events[a].cand_key1 == events[b].cand_key1)) return 1;
      rq_a = events[a].rq;
      if (reqs[rq_a].finished && reqs[rq_a].t_fin < events[b].t_acc) return 1;
      return 0;
    endfunction

    function bit precedes_request(int ev, int rq);
      int rq_e;
      rq_e = events[ev].rq;
      if (events[ev].port == reqs[rq].port && events[ev].t_acc < reqs[rq].t_acc) return 1;
      if (reqs[rq_e].finished && reqs[rq_e].t_fin < reqs[rq].t_acc) return 1;
      return 0;
    endfunction

    function bit follows_request(int ev, int rq, longint t_answer);
      if (events[ev].port == reqs[rq].port && events[ev].t_acc > reqs[rq].t_acc) return 1;
      if (events[ev].t_acc >= t_answer) return 1;
      return 0;
    endfunction

    function bit event_precedes_base(int ev, int keys[2], int key_count, int base_event[2]);
      for (int k = 0; k < key_count; k++) begin
        if (event_writes(ev, keys[k]) && base_event[k] >= 0 && ev <= history[keys[k]][base_event[k]]) return 1;
      end
      return 0;
    endfunction

    function slot_t event_slot(int ev, int key);
      if (events[ev].key0 == key) return events[ev].after0;
      return events[ev].after1;
    endfunction

    function bit event_writes(int ev, int key);
      if (events[ev].key0 == key) return 1;
      if (events[ev].written_count == 2 && events[ev].key1 == key) return 1;
      return 0;
    endfunction

    // every outcome of a lookup that some order of the concurrent writers allows
    function bit lookup_allowed(int rq, longint t_answer, logic [2:0] opcode, line_t data, output string why);
      lnum_t l;
      int slice;
      int keys[2];
      int key_count;
      int base_event[2];
      int follow_event[2];
      slot_t base_slot[2];
      int cand[$];
      bit must_in[$];
      bit must_out[$];
      bit rel[64][64];
      int chain_position[2][64];
      int chain_length[2];
      bit in_d[64];
      int n;
      int ev;
      bit seen;
      bit ok;
      slot_t slots[2];
      int latest;
      line_copy_t found;
      line_t expected_truth;
      int wb;
      int index;
      string outcomes;
      l = lnum_of(reqs[rq].addr);
      slice = slice_of(reqs[rq].addr);
      keys[0] = set_key(slice, tsi_set(l));
      keys[1] = set_key(slice, bai_set(l));
      key_count = (keys[0] == keys[1]) ? 1 : 2;
      why = "";

      for (int k = 0; k < key_count; k++) begin
        base_event[k] = -1;
        follow_event[k] = -1;
        if (origin.exists(keys[k])) base_slot[k] = origin[keys[k]];
        else base_slot[k] = slot_empty();
        if (!history.exists(keys[k])) continue;
        for (int j = history[keys[k]].size() - 1; j >= 0; j--) begin
          ev = history[keys[k]][j];
          if (precedes_request(ev, rq)) begin
            base_event[k] = j;
            base_slot[k] = event_slot(ev, keys[k]);
            break;
          end
        end
        for (int j = base_event[k] + 1; j < history[keys[k]].size(); j++) begin
          ev = history[keys[k]][j];
          if (follows_request(ev, rq, t_answer)) begin
            follow_event[k] = j;
            break;
          end
          seen = 0;
          foreach (cand[c]) if (cand[c] == ev) seen = 1;
          if (!seen) cand.push_back(ev);
        end
      end
      cand.sort();
      n = cand.size();
      if (n > 64) begin
        why = $sformatf("bench: %0d concurrent writers, too many to order", n);
        return 0;
      end

      for (int i = 0; i < n; i++) begin
        for (int j = 0; j < n; j++) rel[i][j] = (i < j) ? ordered_before(cand[i], cand[j]) : 0;
      end
      for (int m = 0; m < n; m++)
        for (int i = 0; i < n; i++)
          for (int j = 0; j < n; j++)
            if (rel[i][m] && rel[m][j]) rel[i][j] = 1;
      for (int i = 0; i < n; i++) begin
        must_in.push_back(0);
        must_out.push_back(0);
        for (int k = 0; k < key_count; k++) begin
          if (base_event[k] >= 0 && cand[i] < history[keys[k]][base_event[k]] &&
              ordered_before(cand[i], history[keys[k]][base_event[k]])) must_in[i] = 1;
          if (follow_event[k] >= 0 && history[keys[k]][follow_event[k]] < cand[i] &&
              ordered_before(history[keys[k]][follow_event[k]], cand[i])) must_out[i] = 1;
        end
      end
      for (int i = 0; i < n; i++)
        for (int j = 0; j < n; j++) begin
          if (rel[i][j] && must_in[j]) must_in[i] = 1;
          if (rel[i][j] && must_out[i]) must_out[j] = 1;
        end

      // writers of one set are ordered, so an allowed state takes a prefix of each set's writers
      for (int k = 0; k < 2; k++) begin
        chain_length[k] = 0;
        for (int i = 0; i < n; i++) begin
          chain_position[k][i] = -1;
          if (k < key_count && event_writes(cand[i], keys[k])) begin
            chain_position[k][i] = chain_length[k];
            chain_length[k]++;
          end
        end
      end
      outcomes = "";
      for (int prefix = 0; prefix < (chain_length[0] + 1) * (chain_length[1] + 1); prefix++) begin
        ok = 1;
        for (int i = 0; i < n; i++) begin
          in_d[i] = (chain_position[0][i] >= 0 && chain_position[0][i] < prefix % (chain_length[0] + 1)) ||
                    (chain_position[1][i] >= 0 && chain_position[1][i] < prefix / (chain_length[0] + 1));
          if (chain_position[0][i] >= 0 && chain_position[1][i] >= 0 &&
              (chain_position[0][i] < prefix % (chain_length[0] + 1)) !=
              (chain_position[1][i] < prefix / (chain_length[0] + 1))) ok = 0;
        end
        for (int i = 0; i < n; i++) begin
          if (must_in[i] && !in_d[i]) ok = 0;
          if (must_out[i] && in_d[i]) ok = 0;
          if (in_d[i]) begin
            for (int j = 0; j < n; j++) if (rel[j][i] && !in_d[j]) ok = 0;
          end
        end
        if (!ok) continue;
        for (int k = 0; k < key_count; k++) begin
          slots[k] = base_slot[k];
          latest = -1;
          for (int i = 0; i < n; i++) begin
            if (in_d[i] && event_writes(cand[i], keys[k])) latest = i;
          end
          if (latest >= 0) slots[k] = event_slot(cand[latest], keys[k]);
        end
        if (key_count == 1) slots[1] = slots[0];
        found = find_line(l, slots[0], slots[1]);
        if (opcode == RSP_HIT && found.valid && found.data == data) return 1;
        if (opcode == RSP_HIT && found.valid) begin
          outcomes = {outcomes, " HIT with other data"};
          continue;
        end
        if (opcode == RSP_MISS && !found.valid) begin
          expected_truth = truth_origin(reqs[rq].addr);
          if (wb_events.exists(reqs[rq].addr)) begin
            for (int w = wb_events[reqs[rq].addr].size() - 1; w >= 0; w--) begin
              wb = wb_events[reqs[rq].addr][w];
              index = -1;
              for (int i = 0; i < n; i++) if (cand[i] == wb) index = i;
              if (index >= 0 && !in_d[index]) continue;
              if (index < 0 && !event_precedes_base(wb, keys, key_count, base_event)) continue;
              expected_truth = events[wb].data;
              break;
            end
          end
          if (memory_value(reqs[rq].addr) == expected_truth) return 1;
          outcomes = {outcomes, " MISS with main memory stale"};
          continue;
        end
        if (found.valid && found.dirty) outcomes = {outcomes, " HIT of the dirty copy"};
        else if (found.valid) outcomes = {outcomes, " HIT of the clean copy"};
        else outcomes = {outcomes, " MISS"};
      end
      why = $sformatf("allowed outcomes:%s (%0d concurrent writer(s))", outcomes, n);
      return 0;
    endfunction

    // responses

    function void response(int port, longint t, logic [2:0] opcode, logic [7:0] id, logic [39:0] addr, line_t data);
      int rq;
      string why;
      string answer;
      bit matched;
      if (!outstanding[port].exists(int'(id))) begin
        fail($sformatf("response opcode %0d id %0d on port %0d at %0d consistent no outstanding request", opcode, id,
                       port, t));
        return;
      end
      rq = outstanding[port][int'(id)];

      if (opcode == RSP_VICTIM) begin
        if (reqs[rq].opcode != OP_INSTALL && reqs[rq].opcode != OP_WRITEBACK) begin
          fail($sformatf("VICTIM at %0d for %s", t, req_text(rq)));
          return;
        end
        if (reqs[rq].mode == MODE_UNKNOWN && addr == reqs[rq].addr && data == reqs[rq].data &&
            reqs[rq].opcode == OP_WRITEBACK && reqs[rq].victims_expected == 0) begin
          cancel(rq);
          reqs[rq].mode = MODE_CLOSED;
          truth[addr] = data;
          truth_base[addr] = data;
        end
        if (reqs[rq].mode == MODE_CLOSED) begin
          if (reqs[rq].opcode != OP_WRITEBACK || addr != reqs[rq].addr || data != reqs[rq].data ||
              reqs[rq].victims_received != 0)
            fail($sformatf("closed port: VICTIM at %0d for %s is not its own line", t, req_text(rq)));
          reqs[rq].victims_received++;
          mem[addr] = data;
          return;
        end
        if (reqs[rq].deferred) begin
          if (reqs[rq].got_count == 0) begin
            reqs[rq].got_addr0 = addr;
            reqs[rq].got_data0 = data;
          end else begin
            reqs[rq].got_addr1 = addr;
            reqs[rq].got_data1 = data;
          end
          reqs[rq].got_count++;
          reqs[rq].victims_received++;
          mem[addr] = data;
          return;
        end
        matched = 0;
        for (int v = 0; v < reqs[rq].victims_expected; v++) begin
          if (!reqs[rq].victim_seen[v] &&
              line_addr(instance_number, slice_of(reqs[rq].addr), reqs[rq].victim[v].lnum) == addr) begin
            matched = 1;
            reqs[rq].victim_seen[v] = 1'b1;
            if (reqs[rq].victim[v].data != data)
              fail($sformatf("VICTIM %010h at %0d for %s carries wrong data", addr, t, req_text(rq)));
          end
        end
        if (!matched) fail($sformatf("unexpected VICTIM %010h at %0d for %s (%0d expected)", addr, t, req_text(rq),
                                     reqs[rq].victims_expected));
        reqs[rq].victims_received++;
        mem[addr] = data;
        return;
      end

      if (reqs[rq].mode == MODE_UNKNOWN) reqs[rq].mode = MODE_OPEN;
      reqs[rq].finished = 1;
      reqs[rq].t_fin = t;
      reqs[rq].rsp_opcode = opcode;
      reqs[rq].rsp_data = data;
      outstanding[port].delete(int'(id));
      if (addr != reqs[rq].addr)
        fail($sformatf("response at %0d carries address %010h for %s", t, addr, req_text(rq)));

      if (is_cfg(reqs[rq].opcode) || !is_cache_op(reqs[rq].opcode)) begin
        if (port == 1 || !is_cfg(reqs[rq].opcode)) begin
          if (opcode != RSP_ERROR) fail($sformatf("%s answered %0d, expected ERROR", req_text(rq), opcode));
        end else if (opcode != RSP_DONE && opcode != RSP_ERROR) begin
          fail($sformatf("%s answered %0d, expected DONE or ERROR", req_text(rq), opcode));
        end
        if (opcode == RSP_DONE && reqs[rq].opcode == OP_CFG_RD) begin
          if (data[511:128] != '0) fail($sformatf("CFG_RD answer has nonzero bits above 127: %s", req_text(rq)));
        end else if (data != '0) begin
          fail($sformatf("%s answered with nonzero data", req_text(rq)));
        end
        return;
      end

      count_candidates_final(rq);
      check_line_order(rq);

      case (reqs[rq].opcode)
        OP_LOOKUP: begin
          lookups_answered++;
          answer_times.push_back(t);
          if (opcode != RSP_HIT && opcode != RSP_MISS) begin
            fail($sformatf("LOOKUP answered %0d at %0d: %s", opcode, t, req_text(rq)));
          end else if (opcode == RSP_MISS && data != '0) begin
            fail($sformatf("MISS with nonzero data at %0d: %s", t, req_text(rq)));
          end else if (reqs[rq].mode == MODE_CLOSED) begin
            if (opcode != RSP_MISS) fail($sformatf("closed port answered HIT at %0d: %s", t, req_text(rq)));
          end else if (!(reqs[rq].mode == MODE_RACING && opcode == RSP_MISS) &&
                       !lookup_allowed(rq, t, opcode, data, why)) begin
            if (opcode == RSP_HIT) answer = "HIT";
            else answer = "MISS";
            fail($sformatf("%s answered %s at %0d; %s", req_text(rq), answer, t, why));
          end
        end
        default: begin
          if (opcode != RSP_DONE) begin
            fail($sformatf("%s answered %0d at %0d, expected DONE", req_text(rq), opcode, t));
          end else if (data != '0) begin
            fail($sformatf("DONE with nonzero data at %0d: %s", t, req_text(rq)));
          end
          if (reqs[rq].mode == MODE_CLOSED) begin
            if (reqs[rq].opcode == OP_WRITEBACK && reqs[rq].victims_received != 1)
              fail($sformatf("closed port: WRITEBACK done at %0d without its own VICTIM: %s", t, req_text(rq)));
          end else if (!reqs[rq].deferred && reqs[rq].victims_received != reqs[rq].victims_expected) begin
            fail($sformatf("%s done at %0d after %0d VICTIM(s), expected %0d", req_text(rq), t,
                           reqs[rq].victims_received, reqs[rq].victims_expected));
          end
        end
      endcase
    endfunction

    function void count_candidates_final(int rq);
      if (reqs[rq].mode != MODE_CLOSED) count_candidates(rq, -1);
    endfunction

    // one port, one line: answers in arrival order unless both are lookups
    function void check_line_order(int rq);
      int port;
      logic [39:0] a;
      int other;
      int position;
      port = reqs[rq].port;
      a = reqs[rq].addr;
      position = -1;
      for (int i = 0; i < line_order[port][a].size(); i++) begin
        other = line_order[port][a][i];
        if (other == rq) begin
          position = i;
          break;
        end
        if (!reqs[other].finished && !(reqs[other].opcode == OP_LOOKUP && reqs[rq].opcode == OP_LOOKUP))
          fail($sformatf("%s answered before the older %s", req_text(rq), req_text(other)));
      end
      if (position >= 0) line_order[port][a].delete(position);
    endfunction

    // a sweep taken while these lookups are outstanding leaves their answers open
    function void race_outstanding();
      int accepted[int];
      for (int port = 0; port < 2; port++) begin
        accepted = outstanding[port];
        foreach (accepted[id]) begin
          if (!is_cache_op(reqs[accepted[id]].opcode)) continue;
          if (reqs[accepted[id]].opcode == OP_LOOKUP) reqs[accepted[id]].mode = MODE_RACING;
          else fail($sformatf("bench: %s races a sweep, which only lookups may", req_text(accepted[id])));
        end
      end
    endfunction

    function int outstanding_count();
      return outstanding[0].size() + outstanding[1].size();
    endfunction

    // two writers of a shared set from the two ports: the order is taken from what the block did
    function bit same_victims(int rq, line_copy_t victim0, line_copy_t victim1);
      int expected;
      bit [1:0] used;
      logic [39:0] a;
      logic [39:0] got_addr;
      line_t got_data;
      line_copy_t v;
      expected = int'(victim0.valid) + int'(victim1.valid);
      if (reqs[rq].got_count != expected) return 0;
      used = '0;
      for (int g = 0; g < reqs[rq].got_count; g++) begin
        got_addr = (g == 0) ? reqs[rq].got_addr0 : reqs[rq].got_addr1;
        got_data = (g == 0) ? reqs[rq].got_data0 : reqs[rq].got_data1;
        for (int k = 0; k < 2; k++) begin
          v = (k == 0) ? victim0 : victim1;
          a = line_addr(instance_number, slice_of(reqs[rq].addr), v.lnum);
          if (v.valid && !used[k] && a == got_addr && v.data == got_data) begin
            used[k] = 1'b1;
            break;
          end
        end
      end
      return used == (victim1.valid ? 2'b11 : (victim0.valid ? 2'b01 : 2'b00));
    endfunction

    function void hold_keys(int rq_a, int rq_b);
      int count;
      int key0;
      int key1;
      reqs[rq_a].deferred = 1;
      reqs[rq_b].deferred = 1;
      candidate_keys(rq_a, count, key0, key1);
      held_key[key0] = 1;
      held_key[key1] = 1;
      candidate_keys(rq_b, count, key0, key1);
      held_key[key0] = 1;
      held_key[key1] = 1;
    endfunction

    function int resolve_pair(int rq_a, int rq_b);
      int order_found;
      int first;
      int second;
      int key;
      slot_t saved[int];
      burst_t replay[int][$];
      line_copy_t victims[2][2];
      bit consistent;
      burst_t expected;
      order_found = -1;
      foreach (held_key[k]) saved[k] = slot_at(k);
      for (int order = 0; order < 2 && order_found < 0; order++) begin
        first = (order == 0) ? rq_a : rq_b;
        second = (order == 0) ? rq_b : rq_a;
        foreach (saved[k]) state[k] = saved[k];
        victims[0][0] = trial(first, victims[0][1]);
        victims[1][0] = trial(second, victims[1][1]);
        consistent = same_victims(first, victims[0][0], victims[0][1]) &&
                  same_victims(second, victims[1][0], victims[1][1]);
        foreach (saved[k]) begin
          expected = slot_burst(slot_at(k));
          if (mirror.exists(k)) begin
            if (mirror[k] != expected) consistent = 0;
          end else if (expected != '0) begin
            consistent = 0;
          end
        end
        if (consistent) order_found = order;
      end
      foreach (saved[k]) state[k] = saved[k];
      if (order_found < 0) begin
        fail($sformatf("no order of %s and %s gives the VICTIMs and slots that the block produced", req_text(rq_a),
                       req_text(rq_b)));
        held_key.delete();
        held_writes.delete();
        return -1;
      end

      // replay in the order found, then check the held writes against the versions
      first = (order_found == 0) ? rq_a : rq_b;
      second = (order_found == 0) ? rq_b : rq_a;
      replay = held_writes;
      held_key.delete();
      held_writes.delete();
      reqs[first].deferred = 0;
      reqs[second].deferred = 0;
      apply(first);
      apply(second);
      reqs[first].victims_received = reqs[first].victims_expected;
      reqs[second].victims_received = reqs[second].victims_expected;
      foreach (replay[k]) begin
        key = k;
        for (int i = 0; i < replay[k].size(); i++) dram_write(key >> 23, 23'(key & 32'h7f_ffff), replay[k][i], -1);
      end
      return order_found;
    endfunction

    // the effect of one writer on the model state, without an event
    function line_copy_t trial(int rq, output line_copy_t victim1);
      lnum_t l;
      int slice;
      int key_t;
      int key_b;
      slot_t slot_tsi;
      slot_t slot_bai;
      line_copy_t victim0;
      l = lnum_of(reqs[rq].addr);
      slice = slice_of(reqs[rq].addr);
      key_t = set_key(slice, tsi_set(l));
      key_b = set_key(slice, bai_set(l));
      slot_tsi = slot_at(key_t);
      slot_bai = slot_at(key_b);
      void'(apply_writer(reqs[rq].opcode == OP_WRITEBACK, l, reqs[rq].data, slot_tsi, slot_bai, victim0, victim1));
      state[key_t] = slot_tsi;
      state[key_b] = slot_bai;
      return victim0;
    endfunction

    // quiescent checks: every version written, main memory holds what the model holds
    function void final_check();
      burst_t expected;
      foreach (history[key]) begin
        int versions;
        versions = 0;
        if (written.exists(key)) versions = written[key];
        if (versions < history[key].size())
          fail($sformatf("slice %0d set %06h: %0d version(s) never written to DRAM", key >> 23, key & 32'h7f_ffff,
                         history[key].size() - versions));
      end
      foreach (state[key]) begin
        if (stale.exists(key)) continue;
        expected = slot_burst(state[key]);
        if (!mirror.exists(key)) begin
          if (expected != '0)
            fail($sformatf("slice %0d set %06h holds nothing, expected %s", key >> 23, key & 32'h7f_ffff,
                           burst_text(expected)));
        end else if (mirror[key] != expected) begin
          fail($sformatf("slice %0d set %06h holds %s, expected %s", key >> 23, key & 32'h7f_ffff,
                         burst_text(mirror[key]), burst_text(expected)));
        end
      end
      foreach (mirror[key]) begin
        if (!state.exists(key) && !stale.exists(key) && mirror[key] != '0)
          fail($sformatf("slice %0d set %06h holds %s that no request wrote", key >> 23, key & 32'h7f_ffff,
                         burst_text(mirror[key])));
      end
    endfunction

  endclass

endpackage
