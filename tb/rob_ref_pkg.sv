// ==========================================================================
// rob_ref_pkg.sv : reference model and scoreboard of Rodingite-ROB
// ==========================================================================

package rob_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ========================================================================
  // Sizes and codes
  // ========================================================================

  localparam int QPS     = 1024;
  localparam int SLICES  = 4;
  localparam int ENTRIES = 256;
  localparam int TAGS    = SLICES * ENTRIES;
  localparam int FLOWS_PER_SLICE = QPS / SLICES;
  localparam int WINDOW_FIRST    = -12;
  localparam int WINDOW_SPAN     = 16;

  localparam bit [7:0]  ADDR_ID            = 8'h00;
  localparam bit [7:0]  ADDR_STATUS        = 8'h01;
  localparam bit [7:0]  ADDR_FLOW_CLEAR    = 8'h02;
  localparam bit [7:0]  ADDR_RSP_DROPPED   = 8'h03;
  localparam bit [7:0]  ADDR_CLEAR_IGNORED = 8'h04;
  localparam bit [7:0]  ADDR_FAULTS        = 8'h05;
  localparam bit [31:0] ID_VALUE           = 32'h524F_4201;
  localparam bit [31:0] ID_VALUE_A1        = 32'h524F_4202;
  localparam bit [31:0] ID_VALUE_E192      = 32'h524F_4502;

  localparam int CNT_RSP_DROPPED   = 0;
  localparam int CNT_CLEAR_IGNORED = 1;
  localparam int CNT_FAULTS        = 2;

  localparam bit [1:0] FRAME_NEW     = 2'd0;
  localparam bit [1:0] FRAME_DONE    = 2'd1;
  localparam bit [1:0] FRAME_RETRY   = 2'd2;
  localparam bit [1:0] FRAME_NO_REG  = 2'd3;

  // ========================================================================
  // Revision and slice pin watch
  // ========================================================================

  // Revision A1 adds the last bit of error completions and a new ID
  bit revision_a1 = 1'b0;

  // Derivative E192 has A1's function with 192 entries a slice and an ID
  // of its own. Arrays keep room for the 256 entries that a tag can name.
  bit          revision_e192 = 1'b0;
  int unsigned entries       = ENTRIES;

  function automatic string signed_text(longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic bit [31:0] id_value();
    if (revision_e192) begin
      return ID_VALUE_E192;
    end
    return revision_a1 ? ID_VALUE_A1 : ID_VALUE;
  endfunction

  // Filled by the slice pin watch where a run binds it, in per-QP order
  typedef struct {
    longint release_cycle;
    bit     last;
  } slice_release_t;

  typedef struct {
    bit [9:0] qp;
    longint   alloc_cycle;
  } slice_alloc_t;

  bit             watch_on = 1'b0;
  slice_release_t watch_releases [QPS][$];
  slice_alloc_t   watch_allocs [$];

  // ========================================================================
  // Random numbers
  // ========================================================================

  // Own generator, so every simulator draws the same traffic for one seed
  bit [63:0] rng_state = 64'h243F_6A88_85A3_08D3;

  // The ring clock's processes draw from a stream of their own, so that
  // edges of both clocks in one time step give the same traffic in every
  // simulator
  bit [63:0] rng_ring_state = 64'h1319_8A2E_0370_7344;

  function automatic bit [63:0] rng_step(ref bit [63:0] state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic bit [63:0] rng64();
    return rng_step(rng_state);
  endfunction

  function automatic bit [31:0] ring_rng32();
    bit [63:0] value;
    value = rng_step(rng_ring_state);
    return value[63:32];
  endfunction

  function automatic int unsigned ring_rng_range(int unsigned low, int unsigned high);
    if (high <= low) begin
      return low;
    end
    return low + (ring_rng32() % (high - low + 1));
  endfunction

  function automatic void rng_seed(int unsigned seed);
    rng_state      = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
    rng_ring_state = {seed, 32'h7F4A_7C15} ^ 64'h94D0_49BB_1331_11EB;
    if (rng_state == 64'd0) begin
      rng_state = 64'd1;
    end
    if (rng_ring_state == 64'd0) begin
      rng_ring_state = 64'd1;
    end
    repeat (8) begin
      void'(rng64());
      void'(ring_rng32());
    end
  endfunction

  function automatic bit [31:0] rng32();
    bit [63:0] value;
    value = rng64();
    return value[63:32];
  endfunction

  function automatic int unsigned rng_range(int unsigned low, int unsigned high);
    if (high <= low) begin
      return low;
    end
    return low + (rng32() % (high - low + 1));
  endfunction

  function automatic bit rng_percent(int unsigned percent);
    return (rng32() % 100) < percent;
  endfunction

  // ========================================================================
  // Error log
  // ========================================================================

  int unsigned error_count = 0;
  longint      error_cycle = 0;

  // Printed rather than raised, so that one run lists every mismatch
  function automatic void report_error(string text);
    error_count++;
    $display("ERROR at %0t, cycle %0d: %s", $realtime, error_cycle, text);
  endfunction

  // ========================================================================
  // One work request
  // ========================================================================

  class rob_request;
    int unsigned id;
    bit [9:0]    qp;
    bit [15:0]   seq;
    bit [63:0]   va;
    bit [31:0]   length;
    bit [21:0]   key;
    longint      accept_cycle;

    bit          issued;
    bit [9:0]    tag;
    longint      issue_cycle;
    longint      alloc_cycle;
    longint      prior_pick;
    bit          prior_last;

    bit          responded;
    bit          fault;
    bit [63:0]   pa;
    longint      response_cycle;

    bit          either;
    bit          settled;
    bit [1:0]    settled_status;
    bit          released;

    // Translation model state
    longint      due;
    bit          hold;
    bit          plan_fault;
    bit          dropped;

    function new();
      id             = 0;
      qp             = '0;
      seq            = '0;
      va             = '0;
      length         = '0;
      key            = '0;
      accept_cycle   = 0;
      issued         = 1'b0;
      tag            = '0;
      issue_cycle    = 0;
      alloc_cycle    = -1;
      prior_pick     = -1;
      prior_last     = 1'b0;
      responded      = 1'b0;
      fault          = 1'b0;
      pa             = '0;
      response_cycle = 0;
      either         = 1'b0;
      settled        = 1'b0;
      settled_status = 2'd0;
      released       = 1'b0;
      due            = 0;
      hold           = 1'b0;
      plan_fault     = 1'b0;
      dropped        = 1'b0;
    endfunction

    function string name();
      return $sformatf("QP %0d seq %0d", qp, seq);
    endfunction
  endclass

  // ========================================================================
  // Block model and scoreboard
  // ========================================================================

  class rob_model;
    bit [15:0]   next_seq [QPS];
    rob_request  live [QPS][$];
    rob_request  issue_queue [$];
    rob_request  tag_owner [TAGS];
    bit          in_error [QPS];
    bit          clear_window [QPS];
    int unsigned accepted_qp [QPS];
    bit          last_owed [QPS];

    int unsigned live_total;
    int unsigned live_slice [SLICES];
    int unsigned issue_slice [SLICES];
    int unsigned next_id;

    // Counters with their history, for reads of copies that may be old
    bit [31:0]   count [3];
    int          history_index [$];
    realtime     history_time [$];
    bit [31:0]   history_value [$];
    realtime     last_change [3];

    // Statistics
    longint      accepted;
    longint      issued;
    longint      responses;
    longint      released_dma;
    longint      released_err;
    longint      released_fault;
    longint      released_flush;
    longint      last_set;
    longint      last_clear;
    longint      last_watched;
    longint      window_none [WINDOW_SPAN][2];
    longint      window_waited [2];
    longint      window_longest;

    function new();
      for (int q = 0; q < QPS; q++) begin
        next_seq[q]     = '0;
        in_error[q]     = 1'b0;
        clear_window[q] = 1'b0;
        accepted_qp[q]  = 0;
        last_owed[q]    = 1'b0;
      end
      for (int t = 0; t < TAGS; t++) begin
        tag_owner[t] = null;
      end
      for (int s = 0; s < SLICES; s++) begin
        live_slice[s]  = 0;
        issue_slice[s] = 0;
      end
      live_total         = 0;
      next_id            = 0;
      accepted           = 0;
      issued             = 0;
      responses          = 0;
      released_dma       = 0;
      released_err       = 0;
      released_fault     = 0;
      released_flush     = 0;
      last_set           = 0;
      last_clear         = 0;
      last_watched       = 0;
      window_longest     = 0;
      for (int i = 0; i < WINDOW_SPAN; i++) begin
        window_none[i] = '{0, 0};
      end
      window_waited = '{0, 0};
      for (int c = 0; c < 3; c++) begin
        count[c] = '0;
        record(c, 0.0);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------------

    function void record(int index, realtime now);
      history_index.push_back(index);
      history_time.push_back(now);
      history_value.push_back(count[index]);
      last_change[index] = now;
    endfunction

    function void bump(int index, realtime now);
      count[index] = count[index] + 1;
      record(index, now);
    endfunction

    // A copy may lag the count by the stated age plus the core's own delay
    function bit counter_allowed(int index, bit [31:0] value, realtime read_time, realtime age);
      realtime   oldest;
      bit [31:0] held;
      oldest = read_time - age;
      held   = '0;
      for (int i = 0; i < history_time.size(); i++) begin
        if (history_index[i] == index) begin
          if (history_time[i] <= oldest) begin
            held = history_value[i];
          end else if (history_time[i] <= read_time) begin
            if (history_value[i] == value) begin
              return 1'b1;
            end
          end
        end
      end
      return held == value;
    endfunction

    function string history_text(int index, realtime now);
      string text;
      text = "";
      for (int i = 0; i < history_time.size(); i++) begin
        if (history_index[i] == index && history_time[i] > now - 1000.0) begin
          text = {text, $sformatf(" %0d@%0.1f", history_value[i], history_time[i])};
        end
      end
      return $sformatf("(now %0.1f:%s)", now, text);
    endfunction

    // ----------------------------------------------------------------------
    // Work request accepted
    // ----------------------------------------------------------------------

    function rob_request accept(bit [127:0] data, longint cycle);
      rob_request request;
      request              = new();
      request.id           = next_id;
      next_id              = next_id + 1;
      request.va           = data[63:0];
      request.length       = data[95:64];
      request.qp           = data[105:96];
      request.key          = data[127:106];
      request.seq          = next_seq[request.qp];
      request.accept_cycle = cycle;
      request.either       = clear_window[request.qp];
      next_seq[request.qp] = next_seq[request.qp] + 16'd1;
      accepted_qp[request.qp]++;
      live[request.qp].push_back(request);
      issue_queue.push_back(request);
      live_total = live_total + 1;
      live_slice[request.qp[1:0]]++;
      issue_slice[request.qp[1:0]]++;
      accepted = accepted + 1;
      return request;
    endfunction

    // ----------------------------------------------------------------------
    // Translation request leaves, in acceptance order
    // ----------------------------------------------------------------------

    function rob_request translate(bit [95:0] data, longint cycle);
      rob_request request;
      rob_request owner;
      bit [9:0]   tag;
      if (issue_queue.size() == 0) begin
        report_error($sformatf("translation request %h with no accepted work request", data));
        return null;
      end
      request = issue_queue.pop_front();
      issue_slice[request.qp[1:0]]--;
      tag = data[9:0];
      if (data[9:8] != request.qp[1:0]) begin
        report_error($sformatf("translation request of %s: slice %0d, expected %0d", request.name(), data[9:8], request.qp[1:0]));
      end
      if (data[7:0] >= entries) begin
        report_error($sformatf("translation request of %s: entry %0d, but a slice has %0d entries", request.name(), data[7:0], entries));
      end
      if (data[73:10] != request.va) begin
        report_error($sformatf("translation request of %s: va %h, expected %h", request.name(), data[73:10], request.va));
      end
      if (data[95:74] != request.key) begin
        report_error($sformatf("translation request of %s: key %h, expected %h", request.name(), data[95:74], request.key));
      end
      if (cycle <= request.accept_cycle) begin
        report_error($sformatf("translation request of %s in its own acceptance cycle", request.name()));
      end
      owner = tag_owner[tag];
      if (owner != null) begin
        if (owner.issued && !owner.responded && !owner.dropped) begin
          report_error($sformatf("tag %h given to %s while %s still waits for its response", tag, request.name(), owner.name()));
        end
      end
      request.issued      = 1'b1;
      request.issue_cycle = cycle;
      request.tag         = tag;
      tag_owner[tag]      = request;
      issued              = issued + 1;
      return request;
    endfunction

    // ----------------------------------------------------------------------
    // Translation response accepted
    // ----------------------------------------------------------------------

    // An entry field at or above the slice's entry count names no entry
    function bit waiting(bit [9:0] tag);
      rob_request owner;
      if (tag[7:0] >= entries) begin
        return 1'b0;
      end
      owner = tag_owner[tag];
      if (owner == null) begin
        return 1'b0;
      end
      return owner.issued && !owner.responded && !owner.dropped;
    endfunction

    // A response to this tag is dropped whatever the block does meanwhile
    function bit surely_dropped(bit [9:0] tag);
      if (tag[7:0] >= entries) begin
        return 1'b1;
      end
      if (issue_slice[tag[9:8]] != 0) begin
        return 1'b0;
      end
      return !waiting(tag);
    endfunction

    function rob_request respond(bit [127:0] data, longint cycle, realtime now);
      rob_request owner;
      bit [9:0]   tag;
      tag = data[73:64];
      responses = responses + 1;
      if (!waiting(tag)) begin
        bump(CNT_RSP_DROPPED, now);
        return null;
      end
      owner                = tag_owner[tag];
      owner.responded      = 1'b1;
      owner.fault          = data[74];
      owner.pa             = data[63:0];
      owner.response_cycle = cycle;
      if (data[74]) begin
        bump(CNT_FAULTS, now);
      end
      return owner;
    endfunction

    // ----------------------------------------------------------------------
    // Releases
    // ----------------------------------------------------------------------

    function bit [1:0] expected_status(rob_request request);
      if (request.fault) begin
        return 2'd1;
      end
      if (in_error[request.qp]) begin
        return 2'd2;
      end
      return 2'd0;
    endfunction

    function void release_one(bit is_error, bit [127:0] data, longint cycle);
      bit [9:0]   qp;
      bit [15:0]  seq;
      bit [1:0]   status;
      bit [1:0]   expect_status;
      rob_request request;
      string      kind;
      int         found;

      if (is_error) begin
        qp     = data[9:0];
        seq    = data[25:10];
        status = data[27:26];
        kind   = "error completion";
      end else begin
        qp     = data[105:96];
        seq    = data[121:106];
        status = 2'd0;
        kind   = "DMA read request";
      end

      if (live[qp].size() == 0) begin
        report_error($sformatf("%s of QP %0d seq %0d, but the QP holds no request", kind, qp, seq));
        return;
      end

      // Sequence order per QP, exactly once
      request = live[qp][0];
      found   = 0;
      if (request.seq != seq) begin
        found = -1;
        for (int i = 1; i < live[qp].size(); i++) begin
          if (live[qp][i].seq == seq) begin
            found = i;
          end
        end
        if (found < 0) begin
          report_error($sformatf("%s of QP %0d seq %0d, which is not outstanding (next is seq %0d)", kind, qp, seq, request.seq));
          return;
        end
        report_error($sformatf("%s of QP %0d seq %0d before seq %0d of the same QP", kind, qp, seq, request.seq));
        request = live[qp][found];
      end

      if (!request.responded) begin
        report_error($sformatf("%s of %s before its translation response", kind, request.name()));
      end else if (request.response_cycle >= cycle) begin
        report_error($sformatf("%s of %s in cycle %0d, response in cycle %0d", kind, request.name(), cycle, request.response_cycle));
      end

      // Outcome
      expect_status = request.settled ? request.settled_status : expected_status(request);
      if (request.either && !request.fault && (is_error ? (status == 2'd2) : 1'b1)) begin
        expect_status = status;
      end
      if (!is_error && expect_status != 2'd0) begin
        report_error($sformatf("%s leaves as a DMA read request, expected an error completion with status %0d", request.name(), expect_status));
      end else if (is_error && expect_status == 2'd0) begin
        report_error($sformatf("%s leaves as an error completion with status %0d, expected a DMA read request", request.name(), status));
      end else if (is_error && status != expect_status) begin
        report_error($sformatf("%s leaves with status %0d, expected %0d", request.name(), status, expect_status));
      end

      // Fields
      if (is_error) begin
        if (!revision_a1 && data[31:28] != 4'd0) begin
          report_error($sformatf("error completion of %s: reserved bits %h", request.name(), data[31:28]));
        end
        if (revision_a1 && data[31:29] != 3'd0) begin
          report_error($sformatf("error completion of %s: reserved bits [31:29] %h", request.name(), data[31:29]));
        end
        if (data[63:32] != request.length) begin
          report_error($sformatf("error completion of %s: length %h, expected %h", request.name(), data[63:32], request.length));
        end
      end else begin
        if (data[63:0] != request.pa) begin
          report_error($sformatf("DMA read request of %s: pa %h, expected %h", request.name(), data[63:0], request.pa));
        end
        if (data[95:64] != request.length) begin
          report_error($sformatf("DMA read request of %s: length %h, expected %h", request.name(), data[95:64], request.length));
        end
        if (data[127:122] != 6'd0) begin
          report_error($sformatf("DMA read request of %s: reserved bits %h", request.name(), data[127:122]));
        end
      end

      // The QP is in error from its faulted request on
      if (is_error && request.fault && !request.settled) begin
        in_error[qp] = 1'b1;
      end
      if (is_error) begin
        released_err = released_err + 1;
        if (status == 2'd1) begin
          released_fault = released_fault + 1;
        end else begin
          released_flush = released_flush + 1;
        end
      end else begin
        released_dma = released_dma + 1;
      end
      request.released   = 1'b1;
      live[qp].delete(found);
      live_total = live_total - 1;
      live_slice[qp[1:0]]--;

      if (revision_a1) begin
        last_owed[qp] = 1'b0;
        window_tally(request);
        if (is_error) begin
          check_last(request, data[28], cycle);
        end
      end
    endfunction

    // ----------------------------------------------------------------------
    // Revision A1: last bit of error completions
    // ----------------------------------------------------------------------

    // A translation request leaves at least five cycles after its
    // allocation reaches the slice (tag four cycles later, then a top
    // register), and a pick comes at least four cycles after the response.
    // A later request issued by six cycles after the response was therefore
    // appended at least three cycles before the pick.
    function void check_last(rob_request request, bit last, longint cycle);
      bit [9:0]       qp;
      slice_release_t seen;
      rob_request     later;

      qp = request.qp;
      if (last) begin
        last_set++;
      end else begin
        last_clear++;
      end

      // Both directions at the ports
      if (!last) begin
        if (live[qp].size() == 0) begin
          report_error($sformatf("error completion of %s with last 0, but no later request of the QP was accepted", request.name()));
        end
        last_owed[qp] = 1'b1;
      end else if (live[qp].size() != 0) begin
        later = live[qp][0];
        if (later.issued && later.issue_cycle <= request.response_cycle + 6) begin
          report_error($sformatf("error completion of %s with last 1, but %s was issued in cycle %0d, response in cycle %0d",
                                 request.name(), later.name(), later.issue_cycle, request.response_cycle));
        end
      end

      // Exact rule at the slice pins
      if (!watch_on) begin
        return;
      end
      if (watch_releases[qp].size() == 0) begin
        report_error($sformatf("error completion of %s in cycle %0d was not released at its slice's pins", request.name(), cycle));
        return;
      end
      seen = watch_releases[qp].pop_front();
      last_watched++;
      if (seen.last != last) begin
        report_error($sformatf("error completion of %s: last %0d, the slice pins give %0d (release in cycle %0d)",
                               request.name(), last, seen.last, seen.release_cycle));
      end
      if (live[qp].size() != 0) begin
        live[qp][0].prior_pick = seen.release_cycle - 2;
        live[qp][0].prior_last = last;
      end
    endfunction

    // Allocations seen at the slice pins, in per-QP order
    function void take_allocs();
      slice_alloc_t alloc;
      int           index;
      while (watch_allocs.size() != 0) begin
        alloc = watch_allocs.pop_front();
        index = 0;
        while (index < live[alloc.qp].size() && live[alloc.qp][index].alloc_cycle >= 0) begin
          index++;
        end
        if (index < live[alloc.qp].size()) begin
          live[alloc.qp][index].alloc_cycle = alloc.alloc_cycle;
        end
      end
    endfunction

    function int unsigned last_owed_count();
      int unsigned total;
      total = 0;
      for (int q = 0; q < QPS; q++) begin
        total += last_owed[q];
      end
      return total;
    endfunction

    // Window at the work request port: the transfer of the request that
    // follows an error completion, against the pick of that completion
    function void window_tally(rob_request request);
      longint offset;
      longint waited;
      if (request.prior_pick < 0 || request.alloc_cycle < 0) begin
        return;
      end
      offset = request.accept_cycle - request.prior_pick;
      waited = request.alloc_cycle - request.accept_cycle - 4;
      if (waited < 0) begin
        report_error($sformatf("%s reached its slice %0d cycles after its transfer", request.name(), waited + 4));
        return;
      end
      if (request.issue_cycle - request.alloc_cycle < 5) begin
        report_error($sformatf("%s issued %0d cycles after its allocation at the slice", request.name(), request.issue_cycle - request.alloc_cycle));
      end
      if (waited != 0) begin
        window_waited[request.prior_last]++;
        if (waited > window_longest) begin
          window_longest = waited;
        end
        return;
      end
      if (offset >= WINDOW_FIRST && offset < WINDOW_FIRST + WINDOW_SPAN) begin
        window_none[offset - WINDOW_FIRST][request.prior_last]++;
      end
      // Without a wait the window is the six cycles up to the pick
      if (request.prior_last != (offset >= -5)) begin
        report_error($sformatf("%s transferred at p%s without a wait, the completion before it has last %0d",
                               request.name(), signed_text(offset), request.prior_last));
      end
    endfunction

    // Both outputs in one cycle: one QP's two releases go in sequence order
    function void release_cycle(bit dma_fire, bit [127:0] dma_data, bit err_fire, bit [63:0] err_data, longint cycle);
      bit err_first;
      err_first = 1'b0;
      if (dma_fire && err_fire && dma_data[105:96] == err_data[9:0]) begin
        if (live[err_data[9:0]].size() != 0) begin
          err_first = (live[err_data[9:0]][0].seq == err_data[25:10]);
        end
      end
      if (err_fire && err_first) begin
        release_one(1'b1, {64'd0, err_data}, cycle);
      end
      if (dma_fire) begin
        release_one(1'b0, dma_data, cycle);
      end
      if (err_fire && !err_first) begin
        release_one(1'b1, {64'd0, err_data}, cycle);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Error state clear, as found by the testbench through the ring
    // ----------------------------------------------------------------------

    // A clear applied while answered requests of the QP are still on their
    // way to the outputs leaves their outcomes as they were
    function void clear_result(bit [9:0] qp, bit applied, realtime now);
      bit error_before;
      if (applied) begin
        error_before = in_error[qp];
        for (int i = 0; i < live[qp].size(); i++) begin
          if (live[qp][i].responded && !live[qp][i].either) begin
            error_before               = error_before || live[qp][i].fault;
            live[qp][i].settled        = 1'b1;
            live[qp][i].settled_status = live[qp][i].fault ? 2'd1 : (error_before ? 2'd2 : 2'd0);
          end
        end
        in_error[qp] = 1'b0;
      end else begin
        bump(CNT_CLEAR_IGNORED, now);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Core reset: every request is gone, numbers and counters restart
    // ----------------------------------------------------------------------

    function void core_reset(realtime now);
      for (int q = 0; q < QPS; q++) begin
        next_seq[q]     = '0;
        in_error[q]     = 1'b0;
        clear_window[q] = 1'b0;
        last_owed[q]    = 1'b0;
        watch_releases[q].delete();
        for (int i = 0; i < live[q].size(); i++) begin
          live[q][i].dropped = 1'b1;
        end
        live[q].delete();
      end
      foreach (issue_queue[i]) begin
        issue_queue[i].dropped = 1'b1;
      end
      issue_queue.delete();
      watch_allocs.delete();
      for (int t = 0; t < TAGS; t++) begin
        tag_owner[t] = null;
      end
      for (int s = 0; s < SLICES; s++) begin
        live_slice[s]  = 0;
        issue_slice[s] = 0;
      end
      live_total = 0;
      for (int c = 0; c < 3; c++) begin
        count[c] = '0;
        record(c, now);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Queries for the tests
    // ----------------------------------------------------------------------

    // Requests that should leave as DMA read requests and wait only for
    // the DMA output, never for an error completion
    function int unsigned healthy_waiting();
      int unsigned total;
      bit          clean;
      total = 0;
      for (int q = 0; q < QPS; q++) begin
        clean = !in_error[q];
        for (int i = 0; i < live[q].size(); i++) begin
          if (!live[q][i].responded || live[q][i].fault || live[q][i].either) begin
            clean = 1'b0;
          end
          if (clean) begin
            total++;
          end
        end
      end
      return total;
    endfunction

    function void dump_live(int unsigned limit);
      int unsigned shown;
      shown = 0;
      for (int q = 0; q < QPS; q++) begin
        for (int i = 0; i < live[q].size(); i++) begin
          if (shown < limit) begin
            $display("  outstanding %s: issued %0d tag %h responded %0d fault %0d in_error %0d accepted in cycle %0d",
                     live[q][i].name(), live[q][i].issued, live[q][i].tag, live[q][i].responded,
                     live[q][i].fault, in_error[q], live[q][i].accept_cycle);
          end
          shown++;
        end
      end
    endfunction
  endclass

  // ========================================================================
  // Register ring node model
  // ========================================================================

  class rob_ring_model;
    rob_model  model;

    // What the testbench knows of the core when a frame passes
    bit        core_ready_certain;
    bit        core_down_certain;
    bit        pending_possible;
    bit        write_must_take;
    realtime   counter_age;

    function new(rob_model block_model);
      model              = block_model;
      core_ready_certain = 1'b0;
      core_down_certain  = 1'b0;
      pending_possible   = 1'b0;
      write_must_take    = 1'b0;
      counter_age        = 400.0;
    endfunction

    function bit addressed(bit [47:0] frame);
      return frame[43:40] == 4'd0 && frame[46:45] == FRAME_NEW;
    endfunction

    // Returns an empty string when the returned frame is allowed
    function string check(bit [47:0] frame_in, bit [47:0] frame_out, realtime now, bit reset_window);
      bit [1:0]  status;
      bit        write;
      bit [7:0]  address;
      bit [31:0] data_in;
      bit [31:0] data_out;
      int        index;

      if (!addressed(frame_in)) begin
        if (frame_out != frame_in) begin
          return $sformatf("frame %h not addressed to the node came back as %h", frame_in, frame_out);
        end
        return "";
      end

      if ({frame_out[47], frame_out[44:32]} != {frame_in[47], frame_in[44:32]}) begin
        return $sformatf("addressed frame %h came back as %h, changed outside status and data", frame_in, frame_out);
      end
      status   = frame_out[46:45];
      write    = frame_in[44];
      address  = frame_in[39:32];
      data_in  = frame_in[31:0];
      data_out = frame_out[31:0];

      if (status == FRAME_NEW) begin
        return $sformatf("addressed frame %h came back with status 0", frame_in);
      end
      if (reset_window && status == FRAME_RETRY) begin
        if (data_out != data_in) begin
          return $sformatf("frame %h not taken but its data changed to %h", frame_in, data_out);
        end
        return "";
      end

      // Writes to read-only and unlisted addresses
      if (address > ADDR_FAULTS || (write && address != ADDR_FLOW_CLEAR)) begin
        if (status != FRAME_NO_REG || data_out != data_in) begin
          return $sformatf("frame %h: expected status 3 and its data unchanged, got %h", frame_in, frame_out);
        end
        return "";
      end

      // Clear writes
      if (write) begin
        if (data_out != data_in) begin
          return $sformatf("clear write %h: data changed to %h", frame_in, data_out);
        end
        if (status == FRAME_NO_REG) begin
          return $sformatf("clear write %h returned status 3", frame_in);
        end
        if (core_down_certain && status != FRAME_RETRY) begin
          return $sformatf("clear write %h taken while the core is in reset or initializing", frame_in);
        end
        if (core_ready_certain && write_must_take && !pending_possible && status != FRAME_DONE) begin
          return $sformatf("clear write %h not taken with the core ready and no clear pending", frame_in);
        end
        return "";
      end

      // Reads
      if (status != FRAME_DONE) begin
        return $sformatf("read %h returned status %0d", frame_in, status);
      end
      case (address)
        ADDR_ID: begin
          if (data_out != id_value()) begin
            return $sformatf("ID read %h", data_out);
          end
        end
        ADDR_STATUS: begin
          if (data_out[31:2] != '0) begin
            return $sformatf("STATUS read %h: reserved bits set", data_out);
          end
          if (core_ready_certain && !data_out[0]) begin
            return $sformatf("STATUS read %h: core ready bit low with the core ready", data_out);
          end
          if (core_down_certain && data_out[0]) begin
            return $sformatf("STATUS read %h: core ready bit high during reset or initialization", data_out);
          end
          if (!pending_possible && data_out[1]) begin
            return $sformatf("STATUS read %h: clear pending with no clear taken", data_out);
          end
        end
        ADDR_FLOW_CLEAR: begin
          if (data_out != '0) begin
            return $sformatf("FLOW_CLEAR read %h, expected 0", data_out);
          end
        end
        default: begin
          index = address - ADDR_RSP_DROPPED;
          if (!model.counter_allowed(index, data_out, now, counter_age)) begin
            return $sformatf("counter %0d read %0d, model %0d %s", address, data_out, model.count[index], model.history_text(index, now));
          end
        end
      endcase
      return "";
    endfunction
  endclass

  // ========================================================================
  // One ring command of the testbench's ring master
  // ========================================================================

  class rob_ring_command;
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    bit        done;
    bit [1:0]  status;
    bit [31:0] result;
    int        attempts;
    int        retries;
    bit        first_seen;
    bit [1:0]  first_status;
    bit        count_ignored;
    bit        loss_allowed;
    longint    sent_cycle;

    function new(bit is_write, bit [7:0] register_address, bit [31:0] write_data);
      write           = is_write;
      address         = register_address;
      data            = write_data;
      done            = 1'b0;
      status          = '0;
      result          = '0;
      attempts        = 0;
      retries         = 0;
      first_seen      = 1'b0;
      first_status    = '0;
      count_ignored   = 1'b0;
      loss_allowed    = 1'b0;
      sent_cycle      = 0;
    endfunction

    function bit [47:0] frame();
      return {1'b0, FRAME_NEW, write, 4'd0, address, data};
    endfunction
  endclass

endpackage
