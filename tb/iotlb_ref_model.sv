// redgum_iotlb reference model

package iotlb_ref_pkg;
  import iotlb_tb_pkg::*;

  typedef struct {
    bit        fault;
    bit        large_page;
    bit [1:0]  perm;
    bit [3:0]  attributes;
    bit [39:0] ppn;
    bit [63:0] key;
    int        version;
  } walk_t;

  typedef struct {
    bit        busy;
    bit        slot_fault;
    bit [19:0] pasid;
    bit [47:0] va;
    bit        write;
    expect_t   kind;
    int        exact_latency;
    longint    accept_cycle;
    int        request_id;
    bit        held;
    int        held_request;
    bit [19:0] held_pasid;
    bit [35:0] held_vpn;
    bit        held_large;
    bit [63:0] held_key;
    int        held_version;
    longint    held_launch;
    longint    held_miss_cycle;
    int        held_stale_seq;
  } slot_t;

  typedef struct {
    bit        active;
    bit [19:0] pasid;
    bit [35:0] vpn;
    bit        write;
    longint    miss_cycle;
    walk_t     walk;
    int        stale_seq;
  } miss_t;

  typedef struct {
    bit [4:0]  tag;
    bit [19:0] pasid;
    bit [35:0] vpn;
    bit        write;
    walk_t     walk;
    longint    miss_cycle;
    longint    fill_cycle;
    int        stale_seq;
  } answer_t;

  typedef struct {
    int        version;
    bit [1:0]  perm;
    bit [39:0] ppn;
    bit        large_page;
    bit [35:0] miss_vpn;
    longint    miss_cycle;
    longint    fill_cycle;
  } record_t;

  typedef struct {
    int        seq;
    bit [7:0]  id;
    bit [19:0] pasid;
    bit        range;
    bit [35:0] vpn;
    bit [9:0]  pages;
    longint    accept_cycle;
    int        entry;
    bit        entry_enabled;
    bit        clean_unknown;
    int        bound;
    longint    bound_end;
    longint    last_event;
    bit        late;
    longint    active_until;
  } inv_t;

  typedef struct {
    longint accept_cycle;
    longint end_cycle;
  } inv_span_t;

  typedef struct {
    bit [19:0] pasid;
    bit        valid;
    bit        enable;
    bit        clean;
    bit        large_page;
    bit        pasid_known;
    bit        clean_known;
    bit        large_known;
  } dir_entry_t;

  typedef struct {
    longint start;
    longint finish;
    bit     enabled;
  } enable_event_t;

  typedef struct {
    int        port;
    int        slot;
    bit [19:0] pasid;
    bit [47:0] va;
    bit        write;
    bit        accepted;
    bit        answered;
    longint    accept_cycle;
    longint    answer_cycle;
    bit        hit;
    bit [1:0]  perm;
    bit [51:0] pa;
    int        latency;
    int        fill_wait;
  } request_log_t;

  class iotlb_ref_model;
    longint cycle;
    int errors;
    string test_name;

    // DMA side
    slot_t slots[PORTS][SLOTS];
    request_log_t log[int];

    // host side
    miss_t misses[MISS_TAGS];
    answer_t answers[$];
    record_t records[bit [63:0]][$];
    inv_t inv_queue[$];
    inv_span_t inv_spans[$];
    longint inv_done[int];
    int inv_last_seq;
    longint last_inv_accept[bit [19:0]];
    longint bank_work_end;
    longint bank_fills[4][$];
    longint bank_fills_pruned[4];

    // registers
    dir_entry_t dir[CONTEXTS];
    enable_event_t enable_history[bit [19:0]][$];
    bit dir_write_open[CONTEXTS];
    bit [31:0] dir_write_value[CONTEXTS];
    longint dir_write_start[CONTEXTS];
    longint counts[COUNTERS];
    bit count_enable;

    // page table owned by the host
    bit large_region[bit [63:0]];
    bit unmapped[bit [63:0]];
    bit read_only[bit [63:0]];
    bit [39:0] ppn_base[bit [63:0]];
    int pasid_wide_history[bit [19:0]][$];
    int range_history[bit [63:0]][$];

    function new();
      cycle = 0;
      errors = 0;
      inv_last_seq = 0;
      for (int b = 0; b < 4; b++)
        bank_fills_pruned[b] = -1000000;
      test_name = "bench";
      for (int i = 0; i < CONTEXTS; i++) begin
        dir[i] = '{default: 0};
        dir_write_open[i] = 0;
      end
      core_reset();
    endfunction

    function void fail(string what);
      errors++;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, what);
    endfunction

    function void count(counter_t which);
      if (count_enable)
        counts[which]++;
    endfunction

    // clear everything the core holds
    function void core_reset();
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++)
          slots[p][s] = '{kind: EXPECT_ANY, default: 0};
      for (int t = 0; t < MISS_TAGS; t++)
        misses[t] = '{default: 0};
      answers.delete();
      records.delete();
      foreach (inv_queue[i])
        inv_spans.push_back('{inv_queue[i].accept_cycle, cycle});
      inv_queue.delete();
      bank_work_end = -1000000;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (dir[i].valid && dir[i].enable)
          enable_history[dir[i].pasid].push_back('{cycle, cycle, 1'b0});
        dir[i].valid = 0;
        dir[i].enable = 0;
        dir[i].clean = 1;
        dir[i].large_page = 0;
        dir[i].clean_known = 1;
        dir[i].large_known = 1;
      end
      for (int i = 0; i < COUNTERS; i++)
        counts[i] = 0;
      count_enable = 1;
    endfunction

    // page table

    function bit is_large(bit [19:0] pasid, bit [35:0] vpn);
      return large_region.exists(region_key(pasid, vpn));
    endfunction

    function bit [63:0] key_of(bit [19:0] pasid, bit [35:0] vpn);
      return page_key(pasid, vpn, is_large(pasid, vpn));
    endfunction

    function int version_of(bit [19:0] pasid, bit [63:0] key);
      int version;
      version = 0;
      if (pasid_wide_history.exists(pasid) && pasid_wide_history[pasid].size() > 0)
        version = pasid_wide_history[pasid][$];
      if (range_history.exists(key) && range_history[key].size() > 0)
        if (range_history[key][$] > version)
          version = range_history[key][$];
      return version;
    endfunction

    // first invalidation after a version that covers its page, 0 for none
    function int kill_seq(bit [19:0] pasid, bit [63:0] key, int version);
      int found;
      int history[$];
      found = 0;
      if (pasid_wide_history.exists(pasid))
        history = pasid_wide_history[pasid];
      if (range_history.exists(key))
        history = {history, range_history[key]};
      foreach (history[i])
        if (history[i] > version && (found == 0 || history[i] < found))
          found = history[i];
      return found;
    endfunction

    function bit dead_at(bit [19:0] pasid, bit [63:0] key, int version, longint at);
      int seq;
      seq = kill_seq(pasid, key, version);
      return seq != 0 && inv_done.exists(seq) && inv_done[seq] < at;
    endfunction

    function bit [39:0] ppn_of(bit [63:0] key, int version);
      bit [63:0] word;
      if (ppn_base.exists(key))
        return ppn_base[key] ^ 40'(version);
      word = mix64(key ^ {20'h0C0DE, 32'(version), 12'h000});
      return word[39:0];
    endfunction

    function walk_t walk(bit [19:0] pasid, bit [35:0] vpn, bit write);
      walk_t result;
      bit [63:0] word;
      result.large_page = is_large(pasid, vpn);
      result.key = page_key(pasid, vpn, result.large_page);
      result.version = version_of(pasid, result.key);
      word = mix64(result.key ^ {32'(result.version), 32'h0000A77B});
      result.attributes = word[3:0];
      result.ppn = ppn_of(result.key, result.version);
      if (unmapped.exists(result.key) || (write && read_only.exists(result.key))) begin
        result.fault = 1;
        result.perm = 2'b00;
      end else begin
        result.fault = 0;
        result.perm = write ? 2'b11 : 2'b01;
      end
      return result;
    endfunction

    // Bump every page that an invalidation covers, so the old mapping can be told apart.
    function int bump(bit range, bit [19:0] pasid, bit [35:0] vpn, bit [9:0] pages);
      int seq;
      bit [63:0] key;
      bit [63:0] previous;
      inv_last_seq++;
      seq = inv_last_seq;
      if (!range) begin
        pasid_wide_history[pasid].push_back(seq);
      end else begin
        previous = '1;
        for (int i = 0; i <= int'(pages); i++) begin
          key = key_of(pasid, vpn + 36'(i));
          if (key != previous)
            range_history[key].push_back(seq);
          previous = key;
        end
      end
      return seq;
    endfunction

    // coverage of a page by an invalidation, a 2 MB translation by its region
    function bit covers(inv_t inv, bit [19:0] pasid, bit [35:0] vpn, bit large_page);
      bit [35:0] last;
      if (inv.pasid != pasid)
        return 0;
      if (!inv.range)
        return 1;
      last = inv.vpn + 36'(inv.pages);
      if (large_page)
        return {vpn[35:9], 9'd0} <= last && {vpn[35:9], 9'h1FF} >= inv.vpn;
      return vpn >= inv.vpn && vpn <= last;
    endfunction

    // A miss that is outstanding at an acceptance, or allocated while the invalidation is active,
    // is stale and counted. Only a miss whose page lies inside the range itself is judged, and only
    // while the context and its enable have stood still, so the widening and a repoint stay out.
    function void mark_stale(int tag, inv_t inv);
      if (inv.active_until < 0 || !misses[tag].active || !covers(inv, misses[tag].pasid, misses[tag].vpn, 1'b0))
        return;
      if (entry_of(misses[tag].pasid) != inv.entry || changed_since(misses[tag].pasid, inv.accept_cycle - 300))
        return;
      if (misses[tag].stale_seq == 0 || inv.seq < misses[tag].stale_seq)
        misses[tag].stale_seq = inv.seq;
    endfunction

    // directory

    function int entry_of(bit [19:0] pasid);
      for (int i = 0; i < CONTEXTS; i++)
        if (dir[i].valid && dir[i].pasid == pasid)
          return i;
      return -1;
    endfunction

    function bit enabled(bit [19:0] pasid);
      int entry;
      entry = entry_of(pasid);
      return entry >= 0 && dir[entry].enable;
    endfunction

    function void enable_window(bit [19:0] pasid, longint from, longint upto, output bit can_on, output bit can_off);
      bit state;
      enable_event_t events[$];
      state = 0;
      can_on = 0;
      can_off = 0;
      if (enable_history.exists(pasid))
        events = enable_history[pasid];
      foreach (events[i])
        if (events[i].finish < from)
          state = events[i].enabled;
        else if (events[i].start <= upto) begin
          if (events[i].enabled)
            can_on = 1;
          else
            can_off = 1;
        end
      if (state)
        can_on = 1;
      else
        can_off = 1;

      // a write still in its data phase may already have taken effect
      for (int i = 0; i < CONTEXTS; i++)
        if (dir_write_open[i] && dir_write_start[i] <= upto
            && ((dir[i].valid && dir[i].pasid == pasid) || dir_write_value[i][19:0] == pasid)) begin
          can_on = 1;
          can_off = 1;
        end
    endfunction

    function bit dir_refuses(int index, bit [31:0] value, output bit uncertain);
      bit [19:0] pasid;
      bit valid;
      bit enable;
      bit changes;
      pasid = value[19:0];
      valid = value[DIR_VALID];
      enable = value[DIR_ENABLE];
      uncertain = 0;
      for (int j = 0; j < CONTEXTS; j++)
        if (j != index && valid && dir[j].valid && dir[j].pasid == pasid)
          return 1;
      if (enable && !valid)
        return 1;
      changes = dir[index].valid && (pasid != dir[index].pasid || !valid);
      if (changes && !dir[index].clean_known)
        uncertain = 1;
      if (changes && !dir[index].clean)
        return 1;
      return 0;
    endfunction

    function void dir_write_begin(int index, bit [31:0] value);
      dir_write_open[index] = 1;
      dir_write_value[index] = value;
      dir_write_start[index] = cycle;
    endfunction

    // Apply a directory write once its AHB response is seen.
    function void dir_write_end(int index, bit [31:0] value, bit error, longint start, longint finish);
      bit predicted;
      bit uncertain;
      bit [19:0] old_pasid;
      bit old_on;
      bit new_on;
      dir_write_open[index] = 0;
      predicted = dir_refuses(index, value, uncertain);
      if (!uncertain && predicted != error)
        fail($sformatf("DIR[%0d] write %08h answered %s, expected %s", index, value,
                       error ? "ERROR" : "OKAY", predicted ? "ERROR" : "OKAY"));
      if (error) begin
        count(CNT_REFUSED);
        return;
      end
      old_pasid = dir[index].pasid;
      old_on = dir[index].valid && dir[index].enable;
      dir[index].pasid = value[19:0];
      dir[index].pasid_known = 1;
      dir[index].valid = value[DIR_VALID];
      dir[index].enable = value[DIR_ENABLE];
      if (value[DIR_ENABLE]) begin
        dir[index].clean = 0;
        dir[index].clean_known = 1;
      end
      new_on = dir[index].valid && dir[index].enable;
      if (old_pasid != dir[index].pasid) begin
        if (old_on)
          enable_history[old_pasid].push_back('{start, finish, 1'b0});
        if (new_on)
          enable_history[dir[index].pasid].push_back('{start, finish, 1'b1});
      end else if (old_on != new_on) begin
        enable_history[old_pasid].push_back('{start, finish, new_on});
      end
      foreach (inv_queue[i])
        if (inv_queue[i].entry == index) begin
          if (value[DIR_ENABLE])
            inv_queue[i].entry_enabled = 1;
          if (start <= inv_queue[i].accept_cycle + 2 && old_on != new_on)
            inv_queue[i].clean_unknown = 1;
        end
    endfunction

    // Take an entry as read back after a write whose outcome the specification leaves open.
    function void dir_force(int index, bit [31:0] word, longint at);
      bit old_on;
      bit new_on;
      bit [19:0] old_pasid;
      old_pasid = dir[index].pasid;
      old_on = dir[index].valid && dir[index].enable;
      dir[index].pasid = word[19:0];
      dir[index].valid = word[DIR_VALID];
      dir[index].enable = word[DIR_ENABLE];
      dir[index].clean = word[DIR_CLEAN];
      dir[index].large_page = word[DIR_LARGE];
      dir[index].pasid_known = 1;
      dir[index].clean_known = 1;
      dir[index].large_known = 1;
      dir_write_open[index] = 0;
      new_on = dir[index].valid && dir[index].enable;
      if (old_on && (old_pasid != dir[index].pasid || !new_on))
        enable_history[old_pasid].push_back('{at, at, 1'b0});
      if (new_on && (old_pasid != dir[index].pasid || !old_on))
        enable_history[dir[index].pasid].push_back('{at, at, 1'b1});
    endfunction

    // Take CLEAN and LARGE from a read wherever the model could not tell them.
    function void dir_learn(int index, bit [31:0] word);
      if (!dir[index].clean_known) begin
        dir[index].clean = word[DIR_CLEAN];
        dir[index].clean_known = 1;
      end
      if (!dir[index].large_known) begin
        dir[index].large_page = word[DIR_LARGE];
        dir[index].large_known = 1;
      end
    endfunction

    function bit [31:0] dir_expected(int index, output bit [31:0] mask);
      bit [31:0] word;
      word = '0;
      word[19:0] = dir[index].pasid;
      word[DIR_VALID] = dir[index].valid;
      word[DIR_ENABLE] = dir[index].enable;
      word[DIR_CLEAN] = dir[index].clean;
      word[DIR_LARGE] = dir[index].large_page;
      mask = '1;
      if (!dir[index].pasid_known)
        mask[19:0] = '0;
      if (!dir[index].clean_known)
        mask[DIR_CLEAN] = 0;
      if (!dir[index].large_known)
        mask[DIR_LARGE] = 0;
      return word;
    endfunction

    // DMA events

    function void on_request(int port, int slot, bit [19:0] pasid, bit [47:0] va, bit write, expect_t kind,
                             int exact_latency, int request_id);
      slot_t entry;
      entry = slots[port][slot];
      if (entry.busy)
        fail($sformatf("bench sent a request on port %0d slot %0d that is still waiting", port, slot));
      entry.busy = 1;
      entry.slot_fault = entry.held;
      entry.pasid = pasid;
      entry.va = va;
      entry.write = write;
      entry.kind = kind;
      entry.exact_latency = exact_latency;
      entry.accept_cycle = cycle;
      entry.request_id = request_id;
      slots[port][slot] = entry;
      log[request_id].port = port;
      log[request_id].slot = slot;
      log[request_id].accepted = 1;
      log[request_id].accept_cycle = cycle;
    endfunction

    function void on_retire(int port, int slot);
      slot_t entry;
      entry = slots[port][slot];
      if (!entry.held) begin
        count(CNT_STRAY_RETIRES);
        return;
      end
      slots[port][slot].held = 0;
      foreach (inv_queue[i])
        if (covers(inv_queue[i], entry.held_pasid, entry.held_vpn, 1'b1) && inv_queue[i].last_event < cycle)
          inv_queue[i].last_event = cycle;
    endfunction

    function string describe(bit [19:0] pasid, bit [47:0] va);
      walk_t now;
      now = walk(pasid, va[47:12], 0);
      return $sformatf("PASID %05h VA %012h (mapping v%0d PA %013h)", pasid, va, now.version,
                       physical_address(now.ppn, now.large_page, va));
    endfunction

    function bit match_record(bit [19:0] pasid, bit [47:0] va, bit write, bit [1:0] perm, bit [51:0] pa,
                              output bit [63:0] key, output int version, output bit large_page);
      bit [63:0] candidates[2];
      record_t entry;
      candidates[0] = page_key(pasid, va[47:12], 0);
      candidates[1] = page_key(pasid, va[47:12], 1);
      for (int k = 0; k < 2; k++)
        if (records.exists(candidates[k])) begin
          record_t list[$];
          list = records[candidates[k]];
          foreach (list[i]) begin
            entry = list[i];
            if (physical_address(entry.ppn, k == 1, va) == pa && entry.perm == perm && entry.fill_cycle < cycle
                && !(write && !perm[1]) && !dead_at(pasid, candidates[k], entry.version, cycle)) begin
              key = candidates[k];
              version = entry.version;
              large_page = k == 1;
              return 1;
            end
          end
        end
      return 0;
    endfunction

    // Tell whether any invalidation was outstanding at some edge from one cycle to another, both
    // included. Spans end at the launch edge of the completion, or at the reset that dropped them.
    function bit inv_outstanding_between(longint from, longint upto);
      if (inv_queue.size() > 0 && inv_queue[0].accept_cycle <= upto)
        return 1;
      for (int i = inv_spans.size() - 1; i >= 0 && inv_spans[i].end_cycle >= from; i--)
        if (inv_spans[i].accept_cycle <= upto)
          return 1;
      return 0;
    endfunction

    function int fills_since(int bank, longint from);
      int found;
      found = 0;
      foreach (bank_fills[bank][i])
        if (bank_fills[bank][i] >= from)
          found++;
      return found;
    endfunction

    // A request is owed a hit once a fill of its page has settled in an undisturbed bank. A fill
    // taken while an invalidation is active may be dropped, and a stale one always is, so the
    // promise needs no invalidation outstanding from the fill's edge to the request's.
    function bit owed_hit(slot_t entry, output record_t owner);
      bit [63:0] candidates[2];
      record_t found;
      int bank;
      bit can_on;
      bit can_off;
      if (entry.slot_fault)
        return 0;
      enable_window(entry.pasid, entry.accept_cycle, cycle, can_on, can_off);
      if (can_off)
        return 0;
      candidates[0] = page_key(entry.pasid, entry.va[47:12], 0);
      candidates[1] = page_key(entry.pasid, entry.va[47:12], 1);
      for (int k = 0; k < 2; k++)
        if (records.exists(candidates[k])) begin
          record_t list[$];
          list = records[candidates[k]];
          foreach (list[i]) begin
            found = list[i];
            bank = int'(found.miss_vpn[1:0]);
            if (found.fill_cycle + HIT_AFTER_FILL > entry.accept_cycle)
              continue;
            if (entry.write && !found.perm[1])
              continue;
            if (found.miss_vpn[9:0] != entry.va[21:12])
              continue;
            if (found.fill_cycle - HIT_AFTER_FILL <= bank_fills_pruned[bank])
              continue;
            if (fills_since(bank, found.fill_cycle - HIT_AFTER_FILL) != 1)
              continue;
            if (inv_outstanding_between(found.fill_cycle, entry.accept_cycle))
              continue;
            if (changed_since(entry.pasid, found.miss_cycle - 300))
              continue;
            owner = found;
            return 1;
          end
        end
      return 0;
    endfunction

    function bit changed_since(bit [19:0] pasid, longint from);
      enable_event_t events[$];
      if (enable_history.exists(pasid))
        events = enable_history[pasid];
      foreach (events[i])
        if (events[i].finish >= from)
          return 1;
      return 0;
    endfunction

    function void on_response(int port, int slot, bit hit, bit [1:0] perm, bit [51:0] pa);
      slot_t entry;
      answer_t answer;
      record_t owner;
      int found;
      int latency;
      int fill_wait;
      bit can_on;
      bit can_off;
      bit owed;
      bit [63:0] key;
      int version;
      bit large_page;
      longint miss_cycle;
      int stale_seq;
      string where;
      entry = slots[port][slot];
      where = $sformatf("port %0d slot %0d", port, slot);
      if (!entry.busy) begin
        fail($sformatf("response on %s, which has no request waiting", where));
        return;
      end
      entry.busy = 0;
      latency = int'(cycle - entry.accept_cycle) - 1;
      log[entry.request_id].answered = 1;
      log[entry.request_id].answer_cycle = cycle;
      log[entry.request_id].hit = hit;
      log[entry.request_id].perm = perm;
      log[entry.request_id].pa = pa;
      log[entry.request_id].latency = latency;
      log[entry.request_id].fill_wait = -1;
      enable_window(entry.pasid, entry.accept_cycle, cycle, can_on, can_off);
      owed = owed_hit(entry, owner);
      where = $sformatf("%s, %s %s", where, entry.write ? "write" : "read", describe(entry.pasid, entry.va));
      foreach (inv_queue[i])
        if (inv_queue[i].pasid == entry.pasid && inv_queue[i].last_event < cycle)
          inv_queue[i].last_event = cycle;
      if (owed && !hit)
        fail($sformatf("%s answer on %s, but a fill %0d cycles before the request owes it a hit",
                       perm == 2'b00 ? "fault" : "fill", where, entry.accept_cycle - owner.fill_cycle));

      // check fault answers
      if (perm == 2'b00) begin
        count(CNT_FAULTS);
        if (hit || pa != '0)
          fail($sformatf("fault answer on %s has hit %0d PA %013h, expected 0", where, hit, pa));
        if (entry.kind == EXPECT_HIT)
          fail($sformatf("fault answer on %s, expected a hit", where));
        if (entry.kind == EXPECT_FAULT && entry.exact_latency >= 0 && latency != entry.exact_latency)
          fail($sformatf("fault on %s took %0d cycles, expected %0d", where, latency, entry.exact_latency));
        found = -1;
        if (!entry.slot_fault)
          foreach (answers[i])
            if (found < 0 && answers[i].walk.fault && answers[i].pasid == entry.pasid
                && answers[i].vpn == entry.va[47:12] && answers[i].write == entry.write)
              found = i;
        if (found >= 0) begin
          fill_wait = int'(cycle - answers[found].fill_cycle) - 1;
          log[entry.request_id].fill_wait = fill_wait;
          if (fill_wait > FILL_ANSWER_LIMIT)
            fail($sformatf("fault answer on %s launched %0d cycles after its fill, limit %0d", where, fill_wait,
                           FILL_ANSWER_LIMIT));
          answers.delete(found);
        end else if (entry.kind == EXPECT_MISS)
          fail($sformatf("fault answer on %s without a fault fill, expected an answer from a fill", where));
        else if (!entry.slot_fault && !can_off)
          fail($sformatf("fault answer on %s while the PASID is enabled and no fault fill is due", where));
        slots[port][slot] = entry;
        return;
      end

      if (entry.slot_fault)
        fail($sformatf("translation on %s while the slot still held a descriptor, expected a fault", where));
      if (entry.kind == EXPECT_FAULT)
        fail($sformatf("translation on %s, expected a fault", where));
      if (!can_on)
        fail($sformatf("translation on %s while the PASID had no enabled entry", where));

      miss_cycle = -1;
      stale_seq = 0;
      if (hit) begin
        count(CNT_HITS);
        if (entry.kind == EXPECT_MISS)
          fail($sformatf("hit on %s, expected a miss", where));
        if (!match_record(entry.pasid, entry.va, entry.write, perm, pa, key, version, large_page)) begin
          fail($sformatf("hit on %s returned PA %013h perm %02b, which no live cached fill gives", where, pa, perm));
          large_page = is_large(entry.pasid, entry.va[47:12]);
          key = key_of(entry.pasid, entry.va[47:12]);
          version = version_of(entry.pasid, key);
        end
        if (owed && (physical_address(owner.ppn, owner.large_page, entry.va) != pa || owner.perm != perm))
          fail($sformatf("hit on %s returned PA %013h perm %02b, the last fill was PA %013h perm %02b", where, pa,
                         perm, physical_address(owner.ppn, owner.large_page, entry.va), owner.perm));
        if (entry.exact_latency >= 0 && latency != entry.exact_latency)
          fail($sformatf("hit on %s took %0d cycles, expected %0d", where, latency, entry.exact_latency));
      end else begin
        if (entry.kind == EXPECT_HIT)
          fail($sformatf("answer from a fill on %s, expected a hit", where));
        found = -1;
        foreach (answers[i])
          if (found < 0 && !answers[i].walk.fault && answers[i].pasid == entry.pasid
              && answers[i].vpn == entry.va[47:12] && answers[i].write == entry.write
              && answers[i].walk.perm == perm
              && physical_address(answers[i].walk.ppn, answers[i].walk.large_page, entry.va) == pa)
            found = i;
        if (found < 0) begin
          fail($sformatf("answer from a fill on %s returned PA %013h perm %02b, which no fill taken gives",
                         where, pa, perm));
          large_page = is_large(entry.pasid, entry.va[47:12]);
          key = key_of(entry.pasid, entry.va[47:12]);
          version = version_of(entry.pasid, key);
        end else begin
          answer = answers[found];
          answers.delete(found);
          key = answer.walk.key;
          version = answer.walk.version;
          large_page = answer.walk.large_page;
          miss_cycle = answer.miss_cycle;
          stale_seq = answer.stale_seq;
          fill_wait = int'(cycle - answer.fill_cycle) - 1;
          log[entry.request_id].fill_wait = fill_wait;
          if (fill_wait > FILL_ANSWER_LIMIT)
            fail($sformatf("answer on %s launched %0d cycles after its fill, limit %0d", where, fill_wait,
                           FILL_ANSWER_LIMIT));
          if (dead_at(entry.pasid, key, version, cycle))
            fail($sformatf("answer on %s uses a mapping whose invalidation has completed", where));
        end
      end
      entry.held = 1;
      entry.held_request = entry.request_id;
      entry.held_pasid = entry.pasid;
      entry.held_vpn = entry.va[47:12];
      entry.held_large = large_page;
      entry.held_key = key;
      entry.held_version = version;
      entry.held_launch = cycle - 1;
      entry.held_miss_cycle = miss_cycle;
      entry.held_stale_seq = stale_seq;
      slots[port][slot] = entry;
    endfunction

    // host events

    function walk_t on_miss(bit [4:0] tag, bit [19:0] pasid, bit [35:0] vpn, bit write);
      int waiting;
      int outstanding;
      slot_t entry;
      if (misses[tag].active)
        fail($sformatf("miss tag %0d sent again before its fill", tag));
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++) begin
          entry = slots[p][s];
          if (entry.busy && !entry.slot_fault && entry.kind != EXPECT_HIT && entry.pasid == pasid
              && entry.va[47:12] == vpn && entry.write == write)
            waiting++;
        end
      outstanding = 0;
      for (int t = 0; t < MISS_TAGS; t++)
        if (misses[t].active && t != int'(tag) && misses[t].pasid == pasid && misses[t].vpn == vpn
            && misses[t].write == write)
          outstanding++;
      foreach (answers[i])
        if (answers[i].pasid == pasid && answers[i].vpn == vpn && answers[i].write == write)
          outstanding++;
      if (waiting <= outstanding)
        fail($sformatf("miss tag %0d for PASID %05h VPN %09h write %0d has no request that may miss",
                       tag, pasid, vpn, write));
      count(CNT_MISSES);
      misses[tag].active = 1;
      misses[tag].pasid = pasid;
      misses[tag].vpn = vpn;
      misses[tag].write = write;
      misses[tag].miss_cycle = cycle;
      misses[tag].walk = walk(pasid, vpn, write);
      misses[tag].stale_seq = 0;

      // a miss sent while an invalidation is surely still active was allocated while it was
      foreach (inv_queue[i])
        if (cycle <= inv_queue[i].active_until)
          mark_stale(int'(tag), inv_queue[i]);
      return misses[tag].walk;
    endfunction

    function void on_fill(bit [4:0] tag);
      miss_t entry;
      int dir_entry;
      int bank;
      entry = misses[tag];
      if (!entry.active) begin
        count(CNT_STRAY_FILLS);
        return;
      end
      count(CNT_FILLS);
      misses[tag].active = 0;
      bank = int'(entry.vpn[1:0]);
      bank_fills[bank].push_back(cycle);
      if (bank_fills[bank].size() > 256)
        bank_fills_pruned[bank] = bank_fills[bank].pop_front();
      answers.push_back('{tag, entry.pasid, entry.vpn, entry.write, entry.walk, entry.miss_cycle, cycle,
                          entry.stale_seq});
      if (entry.walk.fault)
        return;

      // A stale fill is never cached, so no later hit may return it.
      if (entry.stale_seq == 0)
        records[entry.walk.key].push_back('{entry.walk.version, entry.walk.perm, entry.walk.ppn,
                                            entry.walk.large_page, entry.vpn, entry.miss_cycle, cycle});

      // leave LARGE open for a 2 MB fill that may be stale or may never be written
      dir_entry = entry_of(entry.pasid);
      if (entry.walk.large_page && dir_entry >= 0) begin
        if (inv_queue.size() > 0
            || (last_inv_accept.exists(entry.pasid) && last_inv_accept[entry.pasid] + 300 >= entry.miss_cycle))
          dir[dir_entry].large_known = 0;
        else
          dir[dir_entry].large_page = 1;
      end
    endfunction

    function void on_inv_accept(int seq, bit [7:0] id, bit range, bit [19:0] pasid, bit [35:0] vpn, bit [9:0] pages);
      inv_t entry;
      bit has_entry;
      bit in_doubt;
      int plain;
      int wide;
      int cost;
      longint last_bank;
      if (inv_queue.size() >= INV_DEPTH)
        fail($sformatf("invalidation %02h accepted with %0d already outstanding", id, inv_queue.size()));
      entry.seq = seq;
      entry.id = id;
      entry.pasid = pasid;
      entry.range = range;
      entry.vpn = vpn;
      entry.pages = pages;
      entry.accept_cycle = cycle;
      entry.entry = entry_of(pasid);
      entry.entry_enabled = entry.entry >= 0 && dir[entry.entry].enable;
      entry.clean_unknown = entry.entry >= 0 && dir_write_open[entry.entry];

      // set the progress bound, taking the longer reading wherever the directory is in doubt
      has_entry = entry.entry >= 0;
      for (int i = 0; i < CONTEXTS; i++)
        if (dir_write_open[i])
          has_entry = 1;
      plain = completion_bound(has_entry, range, vpn, int'(pages) + 1, 1'b0);
      wide = completion_bound(has_entry, range, vpn, int'(pages) + 1, 1'b1);
      entry.bound = plain > wide ? plain : wide;
      entry.bound_end = cycle + longint'(entry.bound);
      foreach (inv_queue[i])
        entry.bound_end += longint'(inv_queue[i].bound);
      entry.last_event = cycle;
      entry.late = 0;

      // Bound the end of the active window from below. Bank work runs in arrival order, a probe
      // takes C bank cycles and a sweep 256, and the window lasts three cycles beyond the last.
      // One cycle of that is left as margin.
      in_doubt = 0;
      for (int i = 0; i < CONTEXTS; i++)
        if (dir_write_open[i])
          in_doubt = 1;
      cost = 0;
      if (entry.entry >= 0 && !in_doubt)
        cost = range ? probe_cycles(vpn, int'(pages) + 1) : SWEEP_SETS;
      if (cost > SWEEP_SETS)
        cost = SWEEP_SETS;
      entry.active_until = -1;
      if (cost > 0) begin
        last_bank = (cycle - 1 > bank_work_end ? cycle - 1 : bank_work_end) + longint'(cost);
        bank_work_end = last_bank;
        entry.active_until = last_bank + 2;
      end
      inv_queue.push_back(entry);
      last_inv_accept[pasid] = cycle;

      // misses still waiting for their fill
      for (int t = 0; t < MISS_TAGS; t++)
        mark_stale(t, entry);
    endfunction

    function void on_completion(bit [7:0] id);
      inv_t head;
      slot_t held;
      int seq;
      int entry;
      if (inv_queue.size() == 0) begin
        fail($sformatf("completion %02h with no invalidation outstanding", id));
        return;
      end
      head = inv_queue.pop_front();
      inv_spans.push_back('{head.accept_cycle, cycle - 1});
      if (head.id != id)
        fail($sformatf("completion %02h, expected %02h (arrival order)", id, head.id));
      inv_done[head.seq] = cycle;
      count(CNT_INVALIDATIONS);
      if (inv_queue.size() > 0 && inv_queue[0].last_event < cycle)
        inv_queue[0].last_event = cycle;

      // check open translations that the invalidation covers
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++)
          if (slots[p][s].held) begin
            held = slots[p][s];
            seq = kill_seq(held.held_pasid, held.held_key, held.held_version);
            if (seq != 0 && seq <= head.seq)
              fail($sformatf("completion %02h while port %0d slot %0d holds a mapping replaced before it (PASID %05h VPN %09h v%0d)",
                             id, p, s, held.held_pasid, held.held_vpn, held.held_version));
            else if (covers(head, held.held_pasid, held.held_vpn, held.held_large) && held.held_launch <= head.accept_cycle)
              fail($sformatf("completion %02h while port %0d slot %0d holds a translation answered at or before its acceptance (VPN %09h)",
                             id, p, s, held.held_vpn));
            else if (covers(head, held.held_pasid, held.held_vpn, held.held_large) && held.held_miss_cycle >= 0
                     && held.held_miss_cycle <= head.accept_cycle)
              fail($sformatf("completion %02h while port %0d slot %0d holds the answer to a miss sent at or before its acceptance (VPN %09h)",
                             id, p, s, held.held_vpn));
            else if (held.held_stale_seq != 0 && held.held_stale_seq <= head.seq)
              fail($sformatf("completion %02h while port %0d slot %0d holds the answer to a miss sent in cycle %0d, which an invalidation counted while active (VPN %09h)",
                             id, p, s, held.held_miss_cycle, held.held_vpn));
          end

      // check fill answers not yet launched
      foreach (answers[i])
        if (!answers[i].walk.fault) begin
          seq = kill_seq(answers[i].pasid, answers[i].walk.key, answers[i].walk.version);
          if ((seq != 0 && seq <= head.seq)
              || (answers[i].miss_cycle <= head.accept_cycle
                  && covers(head, answers[i].pasid, answers[i].vpn, answers[i].walk.large_page)))
            fail($sformatf("completion %02h while the answer to fill tag %0d (PASID %05h VPN %09h) has not left",
                           id, answers[i].tag, answers[i].pasid, answers[i].vpn));
          else if (answers[i].stale_seq != 0 && answers[i].stale_seq <= head.seq)
            fail($sformatf("completion %02h while the answer to counted fill tag %0d (PASID %05h VPN %09h, miss in cycle %0d) has not left",
                           id, answers[i].tag, answers[i].pasid, answers[i].vpn, answers[i].miss_cycle));
        end

      // check misses still waiting for their fill
      for (int t = 0; t < MISS_TAGS; t++)
        if (misses[t].active) begin
          seq = misses[t].walk.fault ? 0 : kill_seq(misses[t].pasid, misses[t].walk.key, misses[t].walk.version);
          if ((seq != 0 && seq <= head.seq)
              || (misses[t].miss_cycle <= head.accept_cycle && covers(head, misses[t].pasid, misses[t].vpn, 1'b1)))
            fail($sformatf("completion %02h while miss tag %0d (PASID %05h VPN %09h) waits for its fill",
                           id, t, misses[t].pasid, misses[t].vpn));
          else if (misses[t].stale_seq != 0 && misses[t].stale_seq <= head.seq)
            fail($sformatf("completion %02h while counted miss tag %0d (PASID %05h VPN %09h, sent in cycle %0d) waits for its fill",
                           id, t, misses[t].pasid, misses[t].vpn, misses[t].miss_cycle));
        end

      // mark a disabled entry clean after its PASID-wide invalidation
      entry = head.entry;
      if (!head.range && entry >= 0 && dir[entry].valid && dir[entry].pasid == head.pasid) begin
        if (head.clean_unknown || dir_write_open[entry]) begin
          dir[entry].clean_known = 0;
          dir[entry].large_known = 0;
        end else if (!head.entry_enabled && !dir[entry].enable) begin
          dir[entry].clean = 1;
          dir[entry].large_page = 0;
          dir[entry].clean_known = 1;
          dir[entry].large_known = 1;
        end
      end
    endfunction

    // The oldest invalidation must complete within its bound once nothing it waits for is open.
    function void check_progress();
      longint deadline;
      if (inv_queue.size() == 0 || inv_queue[0].late)
        return;
      deadline = inv_queue[0].bound_end > inv_queue[0].last_event ? inv_queue[0].bound_end : inv_queue[0].last_event;
      deadline += PROGRESS_SLACK;
      if (cycle - 1 <= deadline)
        return;
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++) begin
          if (slots[p][s].busy && slots[p][s].pasid == inv_queue[0].pasid)
            return;
          if (slots[p][s].held && covers(inv_queue[0], slots[p][s].held_pasid, slots[p][s].held_vpn, 1'b1))
            return;
        end
      inv_queue[0].late = 1;
      fail($sformatf("invalidation %02h not completed by cycle %0d, its progress bound", inv_queue[0].id, deadline));
    endfunction

    function int outstanding_invalidations();
      return inv_queue.size();
    endfunction

    function bit slot_idle(int port, int slot);
      return !slots[port][slot].busy && !slots[port][slot].held;
    endfunction

    // Report what is still open after the bench has drained.
    function int check_drained();
      int open;
      open = 0;
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < SLOTS; s++)
          if (slots[p][s].busy) begin
            fail($sformatf("port %0d slot %0d was never answered (%s)", p, s,
                           describe(slots[p][s].pasid, slots[p][s].va)));
            open++;
          end
      for (int t = 0; t < MISS_TAGS; t++)
        if (misses[t].active) begin
          fail($sformatf("miss tag %0d never filled", t));
          open++;
        end
      foreach (answers[i]) begin
        fail($sformatf("fill tag %0d (PASID %05h VPN %09h) was taken but never answered", answers[i].tag,
                       answers[i].pasid, answers[i].vpn));
        open++;
      end
      foreach (inv_queue[i]) begin
        fail($sformatf("invalidation %02h never completed", inv_queue[i].id));
        open++;
      end
      return open;
    endfunction
  endclass

endpackage
