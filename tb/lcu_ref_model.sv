// -----------------------------------------------------------------------------
// lcu_ref_model.sv    Lock unit reference model and scoreboard
// -----------------------------------------------------------------------------

package lcu_ref_model;

  import lcu_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int FRAMES          = 4096;
  localparam longint LATENCY_LIMIT = 8;

  // Slot pool, less the bank slot buffers and the one slot each free list keeps
  localparam int POOL_SLOTS      = 2 ** SLOT_W;
  localparam int FREE_SLOTS_IDLE = POOL_SLOTS - BANKS * SLOT_BUFFER;
  localparam int LIST_SLOT_LIMIT = FREE_SLOTS_IDLE - WAIT_RAMS;

  // A list may keep its tail slot and a walk may still end this long after the
  // last grant of a walk was seen at a port.
  localparam longint SETTLE_CYCLES = 48;

  // ---------------------------------------------------------------------------
  // One acquire, from acceptance to its response and release
  // ---------------------------------------------------------------------------

  class acquire_record;
    int unsigned   id;
    int            port;
    logic [15:0]   tag;
    logic [11:0]   frame;
    logic [2:0]    source;
    bit            exclusive;
    longint        accepted;
    int            bank;
    int            ahead_bank;

    // prediction
    bit            exact;
    bit            parks;
    bit            walked;
    bit            uncontended;
    bit            candidate;
    bit            decided;
    bit            ready_low_after;
    acquire_record port_previous;
    bit            port_previous_known;
    acquire_record bank_ahead[$];
    bit            grant_path_free;
    int            trigger_port;
    longint        trigger_cycle;
    int            answers_at_accept;

    // acquires that must be released, or granted, before this one is granted
    // if the two reached the bank in the order they were taken
    acquire_record after_release[$];
    bit            release_known[$];
    acquire_record after_grant[$];

    // observation
    bit            answered;
    bit            granted;
    bit            busy;
    bit            waited;
    longint        appeared;
    longint        answered_at;
    bit            released;
    longint        released_at;

    function new(int unsigned number, int taken_port, logic [15:0] taken_tag,
                 logic [11:0] taken_frame, bit taken_exclusive, logic [2:0] taken_source,
                 longint taken_cycle);
      id                = number;
      port              = taken_port;
      tag               = taken_tag;
      frame             = taken_frame;
      exclusive         = taken_exclusive;
      source            = taken_source;
      accepted          = taken_cycle;
      bank              = 0;
      ahead_bank        = -1;
      exact             = 1'b0;
      parks             = 1'b0;
      walked            = 1'b0;
      uncontended       = 1'b0;
      candidate         = 1'b0;
      decided           = 1'b0;
      ready_low_after   = 1'b0;
      port_previous     = null;
      port_previous_known = 1'b1;
      grant_path_free   = 1'b0;
      trigger_port      = -1;
      trigger_cycle     = -1;
      answered          = 1'b0;
      granted           = 1'b0;
      busy              = 1'b0;
      waited            = 1'b0;
      released          = 1'b0;
      appeared          = -1;
      answered_at       = -1;
      released_at       = -1;
      answers_at_accept = 0;
    endfunction

    function string describe();
      return $sformatf("acquire %0d (port %0d tag 0x%04h frame 0x%03h %s, accepted at cycle %0d)",
                       id, port, tag, frame, exclusive ? "exclusive" : "shared", accepted);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Lock state of one frame
  // ---------------------------------------------------------------------------

  class frame_state;
    logic [11:0]   frame;

    // bank view, valid while exact is set
    bit            exact;
    acquire_record writer;
    int            readers;
    acquire_record waiters[$];
    acquire_record walking[$];
    bit            settling;
    longint        settle_until;

    // port view
    acquire_record pending[$];
    acquire_record holders[$];
    int            held_exclusive;
    int            held_shared;
    longint        last_op[PORTS];
    bit            last_op_shared[PORTS];
    bit            last_op_left[PORTS];
    int            last_op_ahead[PORTS];
    int            bank;
    longint        last_event;
    bit            listed_uncertain;
    longint        watch_until;

    function new(logic [11:0] number);
      frame = number;
      clear();
    endfunction

    function void clear();
      exact          = 1'b1;
      writer         = null;
      readers        = 0;
      waiters.delete();
      walking.delete();
      settling       = 1'b0;
      settle_until   = -1;
      pending.delete();
      holders.delete();
      held_exclusive = 0;
      held_shared    = 0;
      for (int p = 0; p < PORTS; p++)
        last_op[p] = -1;
      for (int p = 0; p < PORTS; p++) begin
        last_op_shared[p] = 1'b0;
        last_op_left[p]   = 1'b0;
        last_op_ahead[p]  = -1;
      end
      last_event     = -1;
      listed_uncertain = 1'b0;
      watch_until    = -1;
      bank           = 0;
    endfunction

    function bit compatible(bit exclusive);
      if (writer != null)
        return 1'b0;
      if (exclusive)
        return readers == 0;
      return readers < MAX_COUNT;
    endfunction

    function bit release_valid(bit exclusive);
      if (exclusive)
        return writer != null;
      return readers != 0;
    endfunction

    function bit is_free();
      if (writer != null)
        return 1'b0;
      return readers == 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Model of the whole unit
  // ---------------------------------------------------------------------------

  class lock_model;
    frame_state    frames[FRAMES];
    acquire_record by_tag[PORTS][logic [15:0]];
    int            uncertain_frames[$];

    // register image
    longint        acquires;
    longint        grants;
    longint        wakeups;
    longint        busy_count;
    longint        releases;
    longint        release_errors;

    // An ingress holds its head only while the bank queue it targets holds
    // more than four requests. Requests of each port to each bank count until
    // an answer shows that they reached the bank, and the cycles in which a
    // bank may have been that full are counted.
    longint        port_clear[PORTS];
    longint        settled_before;
    longint        settled_at;
    longint        unproven[BANKS][PORTS][$];
    int            unproven_total[BANKS];
    int            full_count[BANKS];
    int            full_through[BANKS][$];
    int            last_bank[PORTS];
    int            watched_frames[$];

    // bound on slots in wait lists
    int            pending_total;
    int            list_bound;
    longint        answers;
    longint        walked_grant_cycle[$];
    int            walked_grant_frame[$];

    int unsigned   next_id;
    bit            verbose;
    int            error_count;
    string         first_error;
    int            exact_checks;
    int            waited_seen;
    int            busy_seen;

    function new();
      for (int f = 0; f < FRAMES; f++)
        frames[f] = new(f[11:0]);
      for (int b = 0; b < BANKS; b++)
        full_count[b] = 0;
      reset();
    endfunction

    // -------------------------------------------------------------------------
    // Reset of the core: every lock, list and counter is cleared
    // -------------------------------------------------------------------------

    function void reset();
      for (int f = 0; f < FRAMES; f++)
        frames[f].clear();
      for (int p = 0; p < PORTS; p++)
        by_tag[p].delete();
      uncertain_frames.delete();
      watched_frames.delete();
      for (int b = 0; b < BANKS; b++) begin
        unproven_total[b] = 0;
        for (int p = 0; p < PORTS; p++)
          unproven[b][p].delete();
      end
      for (int p = 0; p < PORTS; p++)
        last_bank[p] = -1;
      settled_before = -1;
      settled_at     = -1;
      acquires       = 0;
      grants         = 0;
      wakeups        = 0;
      busy_count     = 0;
      releases       = 0;
      release_errors = 0;
      for (int p = 0; p < PORTS; p++)
        port_clear[p] = -1;
      pending_total  = 0;
      list_bound     = 0;
      answers        = 0;
      walked_grant_cycle.delete();
      walked_grant_frame.delete();
    endfunction

    function void error(string message);
      error_count++;
      if (error_count == 1)
        first_error = message;
      if (error_count <= 20)
        $display("ERROR %s", message);
    endfunction

    // A request taken by a port; returns the bank of the request that may
    // still be ahead of it in the same ingress
    function int note_request(int port, int bank, longint cycle);
      int ahead = -1;
      if (last_bank[port] >= 0)
        if (unproven[last_bank[port]][port].size() != 0)
          ahead = last_bank[port];
      unproven[bank][port].push_back(cycle);
      unproven_total[bank]++;
      last_bank[port] = bank;
      return ahead;
    endfunction

    // An answered acquire reached its bank after every earlier request of its
    // port to that bank
    function void prove(int port, int bank, longint accepted);
      while (unproven[bank][port].size() != 0 && unproven[bank][port][0] <= accepted) begin
        void'(unproven[bank][port].pop_front());
        unproven_total[bank]--;
      end
    endfunction

    function bit bank_full(int bank, longint first, longint last);
      int earlier;
      int through;
      if (bank < 0)
        return 1'b0;
      // counts from before a settled point were of requests already taken
      if (first <= settled_at)
        first = settled_at + 1;
      if (first > last)
        return 1'b0;
      if (last >= longint'(full_through[bank].size()))
        through = full_count[bank] + (unproven_total[bank] > 4 ? 1 : 0);
      else
        through = full_through[bank][last];
      if (first <= 0)
        earlier = 0;
      else if (first - 1 >= longint'(full_through[bank].size()))
        earlier = full_count[bank];
      else
        earlier = full_through[bank][first - 1];
      return through != earlier;
    endfunction

    // -------------------------------------------------------------------------
    // Queries
    // -------------------------------------------------------------------------

    function int held_count();
      int total = 0;
      for (int f = 0; f < FRAMES; f++)
        total += frames[f].holders.size();
      return total;
    endfunction

    function int pending_count();
      return pending_total;
    endfunction

    function int holders_of(int frame);
      return frames[frame].holders.size();
    endfunction

    // The frame is free, nobody waits, and no walk can still act on it
    function bit frame_clear(int frame, longint cycle);
      frame_state state = frames[frame];
      if (!state.exact)
        return 1'b0;
      if (state.pending.size() != 0 || state.holders.size() != 0)
        return 1'b0;
      if (!state.is_free() || state.waiters.size() != 0)
        return 1'b0;
      if (state.settling && (state.walking.size() != 0 || cycle <= state.settle_until))
        return 1'b0;
      return 1'b1;
    endfunction

    function bit tag_busy(int port, logic [15:0] tag);
      return by_tag[port].exists(tag);
    endfunction

    // -------------------------------------------------------------------------
    // Exact prediction is dropped for a frame where the order is free
    // -------------------------------------------------------------------------

    function void make_uncertain(frame_state state);
      if (verbose && state.exact)
        $display("model: frame 0x%03h order no longer known, bank %0d holds %0d unproven requests",
                 state.frame, state.bank, unproven_total[state.bank]);
      state.exact = 1'b0;
      foreach (state.pending[i])
        state.pending[i].exact = 1'b0;
      state.writer   = null;
      state.readers  = 0;
      state.waiters.delete();
      state.walking.delete();
      state.settling = 1'b0;
      if (!state.listed_uncertain) begin
        state.listed_uncertain = 1'b1;
        uncertain_frames.push_back(int'(state.frame));
      end
    endfunction

    // A request has surely left its ingress when a later acquire of its port
    // was answered.
    function bit op_left(int port, longint accepted, longint cycle);
      return accepted <= port_clear[port] || accepted < settled_before;
    endfunction

    // The unit reported itself idle after every request taken before this
    // cycle: all of them reached their banks.
    function void settle(longint quiet_from, longint cycle);
      if (verbose)
        $display("model: every request before cycle %0d reached its bank", quiet_from);
      settled_before = quiet_from;
      settled_at     = cycle;
      for (int b = 0; b < BANKS; b++) begin
        unproven_total[b] = 0;
        for (int p = 0; p < PORTS; p++)
          unproven[b][p].delete();
      end
    endfunction

    // Two requests of different ports keep their order when neither the bank
    // of the first one nor the bank of the request ahead of it in its ingress
    // can have been full until the second one left its own ingress. Ready is
    // registered, hence the margin of two cycles.
    function bit held_between(int bank, int ahead, longint first, longint last);
      return bank_full(bank, first - 2, last + 2) || bank_full(ahead, first - 2, last + 2);
    endfunction

    // Five cycles in which neither bank can have been full move any request
    // through its ingress.
    function bit passed_since(int bank, int ahead, longint taken, longint cycle);
      if (taken > cycle - 5)
        return 1'b0;
      return !bank_full(bank, cycle - 5, cycle) && !bank_full(ahead, cycle - 5, cycle);
    endfunction

    function bit in_order(acquire_record earlier, longint later, bit left);
      if (left || earlier.accepted < settled_before)
        return 1'b1;
      return !held_between(earlier.bank, earlier.ahead_bank, earlier.accepted, later);
    endfunction

    // An op from another port that may still be held makes the order of the
    // two free. Whether it was held shows only in the next two cycles, so the
    // frame is watched until then.
    function void check_order_free(frame_state state, int port, bit shared, longint cycle);
      if (!state.exact)
        return;
      for (int q = 0; q < PORTS; q++) begin
        if (q == port || state.last_op[q] < 0 || state.last_op_left[q])
          continue;
        if (op_left(q, state.last_op[q], cycle))
          continue;
        if (passed_since(state.bank, state.last_op_ahead[q], state.last_op[q], cycle))
          continue;
        // two readers that both enter at once may swap harmlessly
        if (shared && state.last_op_shared[q] && state.waiters.size() == 0 &&
            state.compatible(1'b0) && state.readers < MAX_COUNT - 2)
          continue;
        if (held_between(state.bank, state.last_op_ahead[q], state.last_op[q], cycle - 2)) begin
          make_uncertain(state);
          return;
        end
        if (state.watch_until < 0)
          watched_frames.push_back(int'(state.frame));
        if (state.watch_until < cycle + 2)
          state.watch_until = cycle + 2;
      end
    endfunction

    // Every request on the frame has reached the bank, or cannot have been
    // held on its way
    function bit ops_settled(frame_state state, longint cycle);
      for (int q = 0; q < PORTS; q++) begin
        if (state.last_op[q] < 0 || state.last_op_left[q])
          continue;
        if (op_left(q, state.last_op[q], cycle))
          continue;
        if (!passed_since(state.bank, state.last_op_ahead[q], state.last_op[q], cycle))
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // Back to exact prediction once nothing is held, awaited or walked
    function void tick(longint cycle);
      int keep[$];
      for (int b = 0; b < BANKS; b++) begin
        if (unproven_total[b] > 4)
          full_count[b]++;
        while (longint'(full_through[b].size()) <= cycle)
          full_through[b].push_back(full_count[b]);
      end
      if (watched_frames.size() != 0) begin
        foreach (watched_frames[i]) begin
          frame_state state = frames[watched_frames[i]];
          bit         full  = unproven_total[state.bank] > 4;
          for (int q = 0; q < PORTS; q++)
            if (state.last_op_ahead[q] >= 0)
              if (unproven_total[state.last_op_ahead[q]] > 4)
                full = 1'b1;
          if (full && state.exact)
            make_uncertain(state);
          if (state.watch_until > cycle && state.exact)
            keep.push_back(watched_frames[i]);
          else
            state.watch_until = -1;
        end
        watched_frames = keep;
        keep.delete();
      end
      if (cycle % 16 != 0)
        return;
      foreach (uncertain_frames[i]) begin
        frame_state state = frames[uncertain_frames[i]];
        if (state.pending.size() == 0 && state.holders.size() == 0 &&
            cycle > state.last_event + SETTLE_CYCLES && ops_settled(state, cycle)) begin
          state.exact            = 1'b1;
          state.writer           = null;
          state.readers          = 0;
          state.waiters.delete();
          state.walking.delete();
          state.settling         = 1'b0;
          state.listed_uncertain = 1'b0;
        end else begin
          keep.push_back(uncertain_frames[i]);
        end
      end
      uncertain_frames = keep;
      while (walked_grant_cycle.size() != 0 && walked_grant_cycle[0] + SETTLE_CYCLES < cycle) begin
        void'(walked_grant_cycle.pop_front());
        void'(walked_grant_frame.pop_front());
      end
    endfunction

    // -------------------------------------------------------------------------
    // Walk of a wait list, done at once in the bank view
    // -------------------------------------------------------------------------

    function void walk(frame_state state, int port, longint cycle);
      bit granted_any = 1'b0;
      while (state.waiters.size() != 0) begin
        acquire_record head = state.waiters[0];
        if (!state.compatible(head.exclusive))
          break;
        void'(state.waiters.pop_front());
        head.walked        = 1'b1;
        head.trigger_port  = port;
        head.trigger_cycle = cycle;
        state.walking.push_back(head);
        granted_any = 1'b1;
        if (head.exclusive) begin
          state.writer = head;
          break;
        end
        state.readers++;
      end
      if (granted_any && state.waiters.size() == 0) begin
        state.settling     = 1'b1;
        state.settle_until = cycle + SETTLE_CYCLES;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Acquire accepted at a port
    // -------------------------------------------------------------------------

    function acquire_record acquire(int port, logic [15:0] tag, logic [11:0] frame,
                                    bit exclusive, logic [2:0] source, int bank, longint cycle);
      frame_state    state = frames[frame];
      acquire_record record;
      int            ahead = note_request(port, bank, cycle);

      if (by_tag[port].exists(tag))
        error($sformatf("bench reused tag 0x%04h on port %0d", tag, port));
      record = new(next_id, port, tag, frame, exclusive, source, cycle);
      next_id++;
      record.answers_at_accept = int'(answers);
      record.bank       = bank;
      record.ahead_bank = ahead;
      state.bank        = bank;

      check_order_free(state, port, !exclusive, cycle);

      // order against earlier acquires of the frame
      foreach (state.holders[i]) begin
        if (state.holders[i].exclusive || exclusive) begin
          record.after_release.push_back(state.holders[i]);
          record.release_known.push_back(1'b1);
        end
      end
      foreach (state.pending[i]) begin
        acquire_record earlier = state.pending[i];
        bit            left    = earlier.port == port || op_left(earlier.port, earlier.accepted, cycle);
        if (earlier.exclusive || exclusive) begin
          record.after_release.push_back(earlier);
          record.release_known.push_back(left);
        end else if (earlier.port == port) begin
          record.after_grant.push_back(earlier);
        end
      end

      // bank view
      if (state.exact && state.settling) begin
        if (state.walking.size() == 0 && cycle > state.settle_until)
          state.settling = 1'b0;
        else if (state.compatible(exclusive) && state.waiters.size() == 0)
          make_uncertain(state);
      end
      if (state.exact) begin
        record.exact = 1'b1;
        if (state.compatible(exclusive) && state.waiters.size() == 0) begin
          record.parks = 1'b0;
          if (exclusive)
            state.writer = record;
          else
            state.readers++;
        end else begin
          record.parks = 1'b1;
          state.waiters.push_back(record);
        end
      end

      if (state.pending.size() == 0)
        list_bound += 2;
      else
        list_bound += 1;
      state.pending.push_back(record);
      pending_total++;
      by_tag[port][tag] = record;
      state.last_op[port] = cycle;
      state.last_op_shared[port] = !exclusive;
      state.last_op_left[port]   = 1'b0;
      state.last_op_ahead[port]  = ahead;
      state.last_event    = cycle;
      acquires++;
      return record;
    endfunction

    // -------------------------------------------------------------------------
    // Release of a holder, sent on the holder's port
    // -------------------------------------------------------------------------

    function void release_lock(acquire_record holder, int bank, longint cycle);
      frame_state state = frames[holder.frame];
      int         index[$];
      int         ahead = note_request(holder.port, bank, cycle);
      state.bank = bank;

      check_order_free(state, holder.port, 1'b0, cycle);
      index = state.holders.find_first_index(h) with (h == holder);
      if (index.size() == 0) begin
        error($sformatf("bench released %s which does not hold", holder.describe()));
        return;
      end
      state.holders.delete(index[0]);
      if (holder.exclusive)
        state.held_exclusive--;
      else
        state.held_shared--;
      holder.released    = 1'b1;
      holder.released_at = cycle;
      state.last_op[holder.port] = cycle;
      state.last_op_shared[holder.port] = 1'b0;
      state.last_op_left[holder.port]   = 1'b0;
      state.last_op_ahead[holder.port]  = ahead;
      state.last_event = cycle;
      releases++;

      if (!state.exact)
        return;
      if (holder.exclusive) begin
        if (state.writer != holder)
          error($sformatf("model lost the writer of frame 0x%03h", holder.frame));
        state.writer = null;
      end else begin
        if (state.readers == 0)
          error($sformatf("model lost a reader of frame 0x%03h", holder.frame));
        else
          state.readers--;
      end
      if (state.waiters.size() != 0)
        walk(state, holder.port, cycle);
    endfunction

    // A release that matches nothing: counted as an error, no change
    function void bad_release(int port, logic [11:0] frame, bit exclusive, int bank, longint cycle);
      frame_state state = frames[frame];
      int         ahead = note_request(port, bank, cycle);
      state.bank = bank;
      check_order_free(state, port, 1'b0, cycle);
      state.last_op[port] = cycle;
      state.last_op_shared[port] = 1'b0;
      state.last_op_left[port]   = 1'b0;
      state.last_op_ahead[port]  = ahead;
      state.last_event    = cycle;
      if (!state.exact) begin
        error($sformatf("bench sent a release on frame 0x%03h whose state is not known", frame));
        return;
      end
      if (state.release_valid(exclusive))
        error($sformatf("bench sent a valid release on frame 0x%03h as an invalid one", frame));
      release_errors++;
    endfunction

    // -------------------------------------------------------------------------
    // Response seen at a grant port
    // -------------------------------------------------------------------------

    function int walked_frames_recently();
      int seen[int];
      foreach (walked_grant_frame[i])
        seen[walked_grant_frame[i]] = 1;
      return seen.num();
    endfunction

    function acquire_record response(int port, grant_t word, longint appeared, longint cycle);
      acquire_record record;
      frame_state    state;
      int            index[$];

      if (!by_tag[port].exists(word.tag)) begin
        error($sformatf("cycle %0d: port %0d grant 0x%08h matches no outstanding acquire",
                        cycle, port, word));
        return null;
      end
      record = by_tag[port][word.tag];
      state  = frames[record.frame];
      by_tag[port].delete(word.tag);

      if (word.frame != record.frame)
        error($sformatf("cycle %0d: grant for %s carries frame 0x%03h",
                        cycle, record.describe(), word.frame));
      if (word.reserved !== 1'b0)
        error($sformatf("cycle %0d: grant for %s has reserved bit set", cycle, record.describe()));

      if (record.accepted > port_clear[port])
        port_clear[port] = record.accepted;
      prove(port, record.bank, record.accepted);
      record.answered    = 1'b1;
      record.appeared    = appeared;
      record.answered_at = cycle;
      record.waited      = word.waited;
      answers++;

      // the answer shows that the acquire, and any release that handed the
      // frame to it, reached the bank
      if (state.last_op[port] == record.accepted)
        state.last_op_left[port] = 1'b1;
      if (record.trigger_port >= 0 && state.last_op[record.trigger_port] == record.trigger_cycle)
        state.last_op_left[record.trigger_port] = 1'b1;

      index = state.pending.find_first_index(r) with (r == record);
      if (index.size() != 0)
        state.pending.delete(index[0]);
      pending_total--;
      if (state.pending.size() == 0)
        list_bound -= 2;
      else
        list_bound -= 1;
      state.last_event = cycle;

      if (word.status == STATUS_BUSY) begin
        int bound;
        record.busy = 1'b1;
        busy_count++;
        busy_seen++;
        if (word.waited)
          error($sformatf("cycle %0d: busy answer for %s has waited set", cycle, record.describe()));
        bound = list_bound + 2 + int'(answers) - record.answers_at_accept + walked_frames_recently();
        if (bound < LIST_SLOT_LIMIT)
          error($sformatf("cycle %0d: %s refused busy with at most %0d slots in wait lists",
                          cycle, record.describe(), bound));
        if (record.exact) begin
          if (!record.parks) begin
            error($sformatf("cycle %0d: %s refused busy where it is granted at once",
                            cycle, record.describe()));
          end else if (record.walked) begin
            make_uncertain(state);
          end else begin
            index = state.waiters.find_first_index(r) with (r == record);
            if (index.size() != 0)
              state.waiters.delete(index[0]);
          end
        end
        return record;
      end

      if (word.status != (record.exclusive ? STATUS_EXCLUSIVE : STATUS_SHARED))
        error($sformatf("cycle %0d: grant for %s has status %0d", cycle, record.describe(), word.status));
      record.granted = 1'b1;
      if (word.waited) begin
        wakeups++;
        waited_seen++;
        walked_grant_cycle.push_back(cycle);
        walked_grant_frame.push_back(int'(record.frame));
      end else begin
        grants++;
      end

      // order
      foreach (record.after_release[i]) begin
        acquire_record earlier = record.after_release[i];
        if (!in_order(earlier, record.accepted, record.release_known[i]))
          continue;
        if (!earlier.busy && !earlier.released)
          error($sformatf("cycle %0d: %s granted before the release of %s",
                          cycle, record.describe(), earlier.describe()));
      end
      foreach (record.after_grant[i]) begin
        acquire_record earlier = record.after_grant[i];
        if (!earlier.answered)
          error($sformatf("cycle %0d: %s granted ahead of %s on the same port",
                          cycle, record.describe(), earlier.describe()));
      end

      // holders seen at the ports
      if (record.exclusive) begin
        if (state.held_exclusive != 0 || state.held_shared != 0)
          error($sformatf("cycle %0d: %s granted while frame has %0d writer and %0d readers",
                          cycle, record.describe(), state.held_exclusive, state.held_shared));
        state.held_exclusive++;
      end else begin
        if (state.held_exclusive != 0)
          error($sformatf("cycle %0d: %s granted beside a writer", cycle, record.describe()));
        if (state.held_shared >= MAX_COUNT)
          error($sformatf("cycle %0d: %s granted beyond %0d readers", cycle, record.describe(), MAX_COUNT));
        state.held_shared++;
      end
      state.holders.push_back(record);

      // bank view
      if (record.exact && state.exact) begin
        exact_checks++;
        if (word.waited != record.parks)
          error($sformatf("cycle %0d: grant for %s has waited %0d, model %0d",
                          cycle, record.describe(), word.waited, record.parks));
        if (record.parks && !record.walked)
          error($sformatf("cycle %0d: %s granted before a release handed the frame to it",
                          cycle, record.describe()));
        index = state.walking.find_first_index(r) with (r == record);
        if (index.size() != 0) begin
          state.walking.delete(index[0]);
          if (state.settling)
            state.settle_until = cycle + SETTLE_CYCLES;
        end
      end
      return record;
    endfunction

    // Acquires that have not been answered, oldest first
    function void list_pending(int limit);
      int shown = 0;
      for (int f = 0; f < FRAMES && shown < limit; f++) begin
        foreach (frames[f].pending[i]) begin
          if (shown < limit)
            $display("  pending %s", frames[f].pending[i].describe());
          shown++;
        end
      end
    endfunction
  endclass

endpackage
