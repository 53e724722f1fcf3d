// ==========================================================================
// rob_tb.sv : self-checking testbench of rob_top
// ==========================================================================

`timescale 1ns/1ps

module rob_tb;

  import rob_ref_pkg::*;

  // ========================================================================
  // Run options
  // ========================================================================

  real         period_ns   = 1.176;
  real         ring_period = 5.0;
  string       test_name   = "workload";
  string       test_list [$];
  string       revision    = "a0";
  int unsigned seed        = 1;
  int unsigned age_count   = 34000;
  bit          wrap_run    = 1'b1;
  real         watchdog_ns = 200000.0;

  // ========================================================================
  // Clocks, resets and ports
  // ========================================================================

  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;

  logic         wr_valid       = 1'b0;
  logic [127:0] wr_data        = '0;
  logic         wr_ready;
  logic         xlt_req_valid;
  logic         xlt_req_ready  = 1'b0;
  logic [95:0]  xlt_req_data;
  logic         xlt_rsp_valid  = 1'b0;
  logic         xlt_rsp_ready;
  logic [127:0] xlt_rsp_data   = '0;
  logic         dma_valid;
  logic         dma_ready      = 1'b0;
  logic [127:0] dma_data;
  logic         err_valid;
  logic         err_ready      = 1'b0;
  logic [63:0]  err_data;
  logic         ring_in_valid  = 1'b0;
  logic [47:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic [59:0]  scan_in        = '0;
  logic [59:0]  scan_out;

  // A test may stretch one half period of clk to move its phase
  real         clk_stretch_ns = 0.0;
  realtime     clk_rise_time  = 0.0;

  always begin
    #(period_ns / 2.0 + clk_stretch_ns);
    clk_stretch_ns = 0.0;
    clk = ~clk;
    if (clk) begin
      clk_rise_time = $realtime;
    end
  end

  always #(ring_period / 2.0) ring_clk = ~ring_clk;

  rob_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_ready  (xlt_req_ready),
    .xlt_req_data   (xlt_req_data),
    .xlt_rsp_valid  (xlt_rsp_valid),
    .xlt_rsp_ready  (xlt_rsp_ready),
    .xlt_rsp_data   (xlt_rsp_data),
    .dma_valid      (dma_valid),
    .dma_ready      (dma_ready),
    .dma_data       (dma_data),
    .err_valid      (err_valid),
    .err_ready      (err_ready),
    .err_data       (err_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ========================================================================
  // Model and testbench state
  // ========================================================================

  rob_model      model      = new();
  rob_ring_model ring_model = null;

  longint      cycle              = 0;
  int unsigned error_limit        = 40;

  // Traffic knobs
  localparam int GEN_SWEEP = 0;
  localparam int GEN_LIST  = 1;
  localparam int GEN_MIX   = 2;

  int unsigned wr_valid_pct       = 100;
  int unsigned xlt_req_ready_pct  = 100;
  int unsigned dma_ready_pct      = 100;
  int unsigned err_ready_pct      = 100;
  bit          gen_on             = 1'b0;
  int unsigned gen_left           = 0;
  int          gen_mode           = GEN_SWEEP;
  bit [9:0]    gen_list [$];
  bit [9:0]    gen_hot [16];
  int unsigned gen_burst_pct      = 0;
  bit [9:0]    gen_last           = '0;
  bit [9:0]    sweep_order [QPS];
  int unsigned sweep_pos          = 0;
  bit          qp_blocked [QPS];
  bit [127:0]  wr_queue [$];

  // Translation unit knobs
  int unsigned lat_min            = 2;
  int unsigned lat_max            = 8;
  int unsigned fault_pct          = 0;
  int unsigned miss_pct           = 0;
  int unsigned miss_min           = 100;
  int unsigned miss_max           = 1000;
  int unsigned dup_pct            = 0;
  bit          hold_qp [QPS];
  bit          fault_plan [int];
  rob_request  pending [$];
  bit [127:0]  inject_queue [$];

  // Interface driver state
  bit          wr_cur             = 1'b0;
  bit [127:0]  wr_cur_data        = '0;
  bit          rsp_cur            = 1'b0;
  bit [127:0]  rsp_cur_data       = '0;
  bit          xlt_req_ready_next = 1'b0;
  bit [127:0]  filler             = '0;
  bit          dma_ready_next     = 1'b0;
  bit          err_ready_next     = 1'b0;

  // Core reset tracking
  bit          core_reset_seen    = 1'b0;
  bit          reset_wiped        = 1'b0;
  longint      reset_fall_cycle   = 0;
  longint      reset_rise_cycle   = 0;
  bit          wr_ready_up        = 1'b0;
  bit          rsp_ready_up       = 1'b0;
  bit          init_late_shown    = 1'b0;
  bit          core_up            = 1'b0;
  realtime     core_fall_time     = 0.0;
  realtime     core_ready_time    = 0.0;
  int unsigned core_resets        = 0;
  longint      init_cycles_max    = 0;

  // Output checks
  bit          prev_req_valid     = 1'b0;
  bit          prev_req_fire      = 1'b0;
  bit [95:0]   prev_req_data      = '0;
  bit          prev_dma_valid     = 1'b0;
  bit          prev_dma_fire      = 1'b0;
  bit [127:0]  prev_dma_data      = '0;
  bit          prev_err_valid     = 1'b0;
  bit          prev_err_fire      = 1'b0;
  bit [63:0]   prev_err_data      = '0;
  bit          prev_in_reset      = 1'b1;

  // Statistics and traces
  longint      accept_count       = 0;
  longint      req_count          = 0;
  longint      rsp_count          = 0;
  longint      dma_count          = 0;
  longint      err_count          = 0;
  longint      dma_slice_count [SLICES];
  longint      dma_rise_cycle     = 0;
  bit          dma_valid_seen     = 1'b0;
  bit          trace_on           = 1'b0;
  bit [9:0]    trace_qp [$];
  bit [15:0]   trace_seq [$];
  longint      trace_cycle [$];
  longint      trace_rise [$];
  bit          background_on      = 1'b0;
  int unsigned age_pairs          = 0;
  bit          err_trace_on       = 1'b0;
  bit [63:0]   err_trace [$];
  bit          offer_watch_on     = 1'b0;
  longint      err_offer_cycle [int];
  longint      dma_offer_cycle [int];
  longint      dma_sent_cycle [int];
  bit [9:0]    block_flows [SLICES][$];
  rob_request  block_entry [SLICES][ENTRIES];

  // Ring state
  longint          ring_cycle        = 0;
  bit              ring_reset_seen   = 1'b0;
  longint          ring_fall         = 0;
  longint          ring_rise         = 64'h7FFF_FFFF_FFFF;
  bit              hist_valid [4];
  bit [47:0]       hist_data [4];
  rob_ring_command hist_command [4];
  realtime         hist_time [4];
  rob_ring_command ring_queue [$];
  rob_ring_command ring_active       = null;
  bit              ring_inflight     = 1'b0;
  int unsigned     ring_gap          = 0;
  int unsigned     ring_retry_gap    = 1;
  int unsigned     ring_noise_pct    = 30;
  bit              ring_next_valid   = 1'b0;
  bit [47:0]       ring_next_data    = '0;
  rob_ring_command ring_next_command = null;
  rob_ring_command ring_in_command   = null;
  rob_ring_command ring_script [$];
  realtime         last_take_time    = -1.0;
  realtime         last_reset_time   = 0.0;
  longint          ring_frames       = 0;
  longint          ring_addressed    = 0;
  bit              reset_hold        = 1'b0;
  bit              background_busy   = 1'b0;
  int unsigned     after_reset_returned [3];
  int unsigned     after_reset_lost [3];

  initial begin
    for (int q = 0; q < QPS; q++) begin
      qp_blocked[q]  = 1'b0;
      hold_qp[q]     = 1'b0;
      sweep_order[q] = q[9:0];
    end
    for (int s = 0; s < SLICES; s++) begin
      dma_slice_count[s] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      hist_valid[i]   = 1'b0;
      hist_data[i]    = '0;
      hist_command[i] = null;
      hist_time[i]    = 0.0;
    end
    for (int i = 0; i < 16; i++) begin
      gen_hot[i] = '0;
    end
    for (int i = 0; i < 3; i++) begin
      after_reset_returned[i] = 0;
      after_reset_lost[i]     = 0;
    end
    ring_model = new(model);
  end

  // ========================================================================
  // Helpers
  // ========================================================================

  function automatic bit run_has(string name);
    foreach (test_list[i]) begin
      if (test_list[i] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int plan_key(bit [9:0] qp, bit [15:0] seq);
    return {6'd0, qp, seq};
  endfunction

  function automatic void shuffle_sweep();
    bit [9:0]    swap;
    int unsigned other;
    for (int i = QPS - 1; i > 0; i--) begin
      other              = rng_range(0, i);
      swap               = sweep_order[i];
      sweep_order[i]     = sweep_order[other];
      sweep_order[other] = swap;
    end
  endfunction

  function automatic bit [127:0] make_work(bit [9:0] qp);
    bit [31:0] upper;
    upper = rng32();
    return {upper[21:0], qp, rng32(), rng64()};
  endfunction

  function automatic rob_request find_live(bit [9:0] qp, bit [15:0] seq);
    for (int i = 0; i < model.live[qp].size(); i++) begin
      if (model.live[qp][i].seq == seq) begin
        return model.live[qp][i];
      end
    end
    return null;
  endfunction

  // Null-safe request state
  function automatic bit is_issued(rob_request request);
    if (request == null) begin
      return 1'b0;
    end
    return request.issued;
  endfunction

  function automatic bit is_gone(rob_request request);
    if (request == null) begin
      return 1'b1;
    end
    return request.released || request.dropped;
  endfunction

  function automatic bit input_idle();
    return wr_queue.size() == 0 && !wr_cur && !(gen_on && gen_left != 0);
  endfunction

  function automatic bit drained();
    return model.live_total == 0 && input_idle() && pending.size() == 0 && !rsp_cur && inject_queue.size() == 0;
  endfunction

  // ========================================================================
  // Work request generator
  // ========================================================================

  function automatic bit pick_qp(output bit [9:0] qp);
    for (int attempt = 0; attempt < 64; attempt++) begin
      if (gen_burst_pct != 0 && rng_percent(gen_burst_pct)) begin
        qp = gen_last;
      end else begin
        case (gen_mode)
          GEN_SWEEP: begin
            qp        = sweep_order[sweep_pos];
            sweep_pos = sweep_pos + 1;
            if (sweep_pos == QPS) begin
              shuffle_sweep();
              sweep_pos = 0;
            end
          end
          GEN_LIST: begin
            qp = gen_list[rng_range(0, gen_list.size() - 1)];
          end
          default: begin
            if (rng_percent(40)) begin
              qp = gen_hot[rng_range(0, 15)];
            end else begin
              qp = rng_range(0, QPS - 1);
            end
          end
        endcase
      end
      if (!qp_blocked[qp]) begin
        gen_last = qp;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit next_work(output bit [127:0] data);
    bit [9:0] qp;
    if (wr_queue.size() != 0) begin
      data = wr_queue.pop_front();
      return 1'b1;
    end
    if (gen_on && gen_left != 0) begin
      if (pick_qp(qp)) begin
        data     = make_work(qp);
        gen_left = gen_left - 1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ========================================================================
  // Translation unit model
  // ========================================================================

  function automatic void responder_add(rob_request request);
    if (fault_plan.exists(plan_key(request.qp, request.seq))) begin
      request.plan_fault = fault_plan[plan_key(request.qp, request.seq)];
    end else begin
      request.plan_fault = fault_pct != 0 && rng_percent(fault_pct);
    end
    request.hold = hold_qp[request.qp];
    if (miss_pct != 0 && rng_percent(miss_pct)) begin
      request.due = cycle + rng_range(miss_min, miss_max);
    end else begin
      request.due = cycle + rng_range(lat_min, lat_max);
    end
    pending.push_back(request);
  endfunction

  // A request issued before a core reset never gets its response
  function automatic void responder_flush();
    pending.delete();
    inject_queue.delete();
    rsp_cur     = 1'b0;
  endfunction

  // Duplicate of a response whose entry surely keeps its request: an
  // earlier request of the same QP still waits, so no release can free it
  function automatic bit blocked_duplicate(output bit [127:0] data);
    rob_request waiting_request;
    bit [9:0]   qp;
    if (pending.size() == 0) begin
      return 1'b0;
    end
    waiting_request = pending[rng_range(0, pending.size() - 1)];
    qp = waiting_request.qp;
    for (int i = 0; i < model.live[qp].size(); i++) begin
      if (model.live[qp][i].responded && model.live[qp][i].seq - waiting_request.seq < 16'h8000 &&
          model.live[qp][i] != waiting_request) begin
        data = {rng64(), rng64()};
        data[73:64] = model.live[qp][i].tag;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void responder_pick();
    int unsigned eligible;
    int unsigned choice;
    int          index;
    longint      oldest_due;
    rob_request  request;
    bit [127:0]  data;

    if (inject_queue.size() != 0) begin
      rsp_cur      = 1'b1;
      rsp_cur_data = inject_queue.pop_front();
      return;
    end
    if (dup_pct != 0 && rng_percent(dup_pct)) begin
      if (blocked_duplicate(data)) begin
        rsp_cur      = 1'b1;
        rsp_cur_data = data;
        return;
      end
    end

    // Out of order: the oldest due half of the time, else any that is due
    eligible   = 0;
    index      = -1;
    oldest_due = 0;
    foreach (pending[i]) begin
      if (!pending[i].hold && pending[i].due <= cycle) begin
        if (eligible == 0 || pending[i].due < oldest_due) begin
          oldest_due = pending[i].due;
          index      = i;
        end
        eligible++;
      end
    end
    if (eligible == 0) begin
      return;
    end
    if (eligible > 1 && rng_percent(50)) begin
      choice = rng_range(0, eligible - 1);
      foreach (pending[i]) begin
        if (!pending[i].hold && pending[i].due <= cycle) begin
          if (choice == 0) begin
            index = i;
          end
          choice--;
        end
      end
    end
    request = pending[index];
    pending.delete(index);
    data         = {rng64(), rng64()};
    data[73:64]  = request.tag;
    data[74]     = request.plan_fault;
    rsp_cur      = 1'b1;
    rsp_cur_data = data;
  endfunction

  // ========================================================================
  // Core clock: monitors, scoreboard and drivers
  // ========================================================================

  always @(posedge clk) begin : core_engine
    bit wr_fire;
    bit req_fire;
    bit rsp_fire;
    bit dma_fire;
    bit err_fire;
    bit quiet_ready;
    bit quiet_valid;
    bit exempt;
    rob_request request;

    cycle       = cycle + 1;
    error_cycle = cycle;

    // Core reset
    if (rst_n !== 1'b1) begin
      if (!core_reset_seen) begin
        core_reset_seen  = 1'b1;
        reset_wiped      = 1'b0;
        reset_fall_cycle = cycle;
        wr_ready_up      = 1'b0;
        rsp_ready_up     = 1'b0;
        init_late_shown  = 1'b0;
        core_up          = 1'b0;
        core_fall_time   = $realtime;
        last_reset_time  = $realtime;
        ring_model.write_must_take = 1'b0;
        core_resets++;
      end
    end else if (core_reset_seen) begin
      core_reset_seen  = 1'b0;
      reset_rise_cycle = cycle;
    end
    if (core_reset_seen && !reset_wiped && cycle >= reset_fall_cycle + 4) begin
      reset_wiped = 1'b1;
      model.core_reset($realtime);
      responder_flush();
    end

    // Initialization after the reset
    if (reset_wiped && !core_reset_seen) begin
      if (wr_ready === 1'b1 && !wr_ready_up) begin
        wr_ready_up     = 1'b1;
        core_up         = 1'b1;
        core_ready_time = $realtime;
        if (cycle - reset_rise_cycle > init_cycles_max) begin
          init_cycles_max = cycle - reset_rise_cycle;
        end
      end
      if (xlt_rsp_ready === 1'b1) begin
        rsp_ready_up = 1'b1;
      end
      if ((!wr_ready_up || !rsp_ready_up) && cycle - reset_rise_cycle > 200 && !init_late_shown) begin
        report_error($sformatf("wr_ready %0d xlt_rsp_ready %0d still low %0d cycles after the core reset", wr_ready_up, rsp_ready_up, cycle - reset_rise_cycle));
        init_late_shown = 1'b1;
      end
    end

    // Quiet ports during reset and initialization
    quiet_ready = reset_wiped && core_reset_seen;
    quiet_valid = reset_wiped && !wr_ready_up;
    if (quiet_ready) begin
      if (wr_ready !== 1'b0) begin
        report_error($sformatf("wr_ready is %b during the core reset", wr_ready));
      end
      if (xlt_rsp_ready !== 1'b0) begin
        report_error($sformatf("xlt_rsp_ready is %b during the core reset", xlt_rsp_ready));
      end
    end
    if (reset_wiped && !core_reset_seen && !wr_ready_up && wr_ready !== 1'b0) begin
      report_error($sformatf("wr_ready is %b during initialization", wr_ready));
    end
    if (reset_wiped && !core_reset_seen && !rsp_ready_up && xlt_rsp_ready !== 1'b0) begin
      report_error($sformatf("xlt_rsp_ready is %b during initialization", xlt_rsp_ready));
    end
    if (quiet_valid) begin
      if (xlt_req_valid !== 1'b0) begin
        report_error($sformatf("xlt_req_valid is %b during reset or initialization", xlt_req_valid));
      end
      if (dma_valid !== 1'b0) begin
        report_error($sformatf("dma_valid is %b during reset or initialization", dma_valid));
      end
      if (err_valid !== 1'b0) begin
        report_error($sformatf("err_valid is %b during reset or initialization", err_valid));
      end
    end

    // Known control outputs once the first reset has acted
    if (reset_wiped && !quiet_valid) begin
      if ($isunknown(wr_ready) || $isunknown(xlt_req_valid) || $isunknown(xlt_rsp_ready) ||
          $isunknown(dma_valid) || $isunknown(err_valid)) begin
        report_error($sformatf("unknown control output: wr_ready %b xlt_req_valid %b xlt_rsp_ready %b dma_valid %b err_valid %b",
                               wr_ready, xlt_req_valid, xlt_rsp_ready, dma_valid, err_valid));
      end
      if (xlt_req_valid === 1'b1 && $isunknown(xlt_req_data)) begin
        report_error($sformatf("unknown xlt_req_data %h", xlt_req_data));
      end
      if (dma_valid === 1'b1 && $isunknown(dma_data)) begin
        report_error($sformatf("unknown dma_data %h", dma_data));
      end
      if (err_valid === 1'b1 && $isunknown(err_data)) begin
        report_error($sformatf("unknown err_data %h", err_data));
      end
    end

    // Transfers
    wr_fire  = wr_valid && (wr_ready === 1'b1);
    req_fire = (xlt_req_valid === 1'b1) && xlt_req_ready;
    rsp_fire = xlt_rsp_valid && (xlt_rsp_ready === 1'b1);
    dma_fire = (dma_valid === 1'b1) && dma_ready;
    err_fire = (err_valid === 1'b1) && err_ready;

    // The reset acts within 4 cycles of rst_n falling, and what the block
    // does before that comes from an unknown state, so it is not scored
    if (core_reset_seen && !reset_wiped) begin
      wr_fire  = 1'b0;
      req_fire = 1'b0;
      rsp_fire = 1'b0;
      dma_fire = 1'b0;
      err_fire = 1'b0;
    end

    // Valid held and data stable until the transfer
    exempt = core_reset_seen || prev_in_reset;
    if (!exempt && prev_req_valid && !prev_req_fire) begin
      if (xlt_req_valid !== 1'b1) begin
        report_error("xlt_req_valid fell before its transfer");
      end else if (xlt_req_data !== prev_req_data) begin
        report_error($sformatf("xlt_req_data changed from %h to %h before its transfer", prev_req_data, xlt_req_data));
      end
    end
    if (!exempt && prev_dma_valid && !prev_dma_fire) begin
      if (dma_valid !== 1'b1) begin
        report_error("dma_valid fell before its transfer");
      end else if (dma_data !== prev_dma_data) begin
        report_error($sformatf("dma_data changed from %h to %h before its transfer", prev_dma_data, dma_data));
      end
    end
    if (!exempt && prev_err_valid && !prev_err_fire) begin
      if (err_valid !== 1'b1) begin
        report_error("err_valid fell before its transfer");
      end else if (err_data !== prev_err_data) begin
        report_error($sformatf("err_data changed from %h to %h before its transfer", prev_err_data, err_data));
      end
    end
    prev_req_valid = (xlt_req_valid === 1'b1);
    prev_req_fire  = req_fire;
    prev_req_data  = xlt_req_data;
    prev_dma_valid = (dma_valid === 1'b1);
    prev_dma_fire  = dma_fire;
    prev_dma_data  = dma_data;
    prev_err_valid = (err_valid === 1'b1);
    prev_err_fire  = err_fire;
    prev_err_data  = err_data;
    prev_in_reset  = core_reset_seen;

    if (dma_valid === 1'b1 && !dma_valid_seen) begin
      dma_rise_cycle = cycle;
      if (trace_on) begin
        trace_rise.push_back(cycle);
      end
    end
    dma_valid_seen = (dma_valid === 1'b1);

    // Scoreboard
    if (watch_on) begin
      model.take_allocs();
    end
    if (wr_fire) begin
      request      = model.accept(wr_data, cycle);
      accept_count = accept_count + 1;
      wr_cur       = 1'b0;
    end
    if (req_fire) begin
      request   = model.translate(xlt_req_data, cycle);
      req_count = req_count + 1;
      if (request != null && !core_reset_seen) begin
        responder_add(request);
      end
    end
    if (rsp_fire) begin
      request   = model.respond(xlt_rsp_data, cycle, $realtime);
      rsp_count = rsp_count + 1;
      rsp_cur   = 1'b0;
    end
    if (dma_fire || err_fire) begin
      model.release_cycle(dma_fire, dma_data, err_fire, err_data, cycle);
      if (dma_fire) begin
        dma_count = dma_count + 1;
        dma_slice_count[dma_data[97:96]]++;
      end
      if (err_fire) begin
        err_count = err_count + 1;
      end
      if (trace_on && dma_fire) begin
        trace_qp.push_back(dma_data[105:96]);
        trace_seq.push_back(dma_data[121:106]);
        trace_cycle.push_back(cycle);
      end
      if (trace_on && err_fire) begin
        trace_qp.push_back(err_data[9:0]);
        trace_seq.push_back(err_data[25:10]);
        trace_cycle.push_back(cycle);
      end
      if (err_trace_on && err_fire) begin
        err_trace.push_back(err_data);
      end
    end

    // First offer of each release, transfer of each DMA read request
    if (offer_watch_on && !(core_reset_seen && !reset_wiped)) begin
      if (err_valid === 1'b1 && !err_offer_cycle.exists(plan_key(err_data[9:0], err_data[25:10]))) begin
        err_offer_cycle[plan_key(err_data[9:0], err_data[25:10])] = cycle;
      end
      if (dma_valid === 1'b1 && !dma_offer_cycle.exists(plan_key(dma_data[105:96], dma_data[121:106]))) begin
        dma_offer_cycle[plan_key(dma_data[105:96], dma_data[121:106])] = cycle;
      end
      if (dma_fire) begin
        dma_sent_cycle[plan_key(dma_data[105:96], dma_data[121:106])] = cycle;
      end
    end

    // Next work request, kept until its transfer
    if (!wr_cur) begin
      if (wr_valid_pct >= 100 || rng_percent(wr_valid_pct)) begin
        wr_cur = next_work(wr_cur_data);
      end
    end

    // Next response; the translation unit shares the core reset
    if (!rsp_cur && !core_reset_seen) begin
      responder_pick();
    end

    // Ready patterns
    xlt_req_ready_next = (xlt_req_ready_pct >= 100) || rng_percent(xlt_req_ready_pct);
    dma_ready_next     = (dma_ready_pct >= 100) || rng_percent(dma_ready_pct);
    err_ready_next     = (err_ready_pct >= 100) || rng_percent(err_ready_pct);

    if (error_count > error_limit) begin
      $display("BENCH FAIL %0d errors, stopped in cycle %0d", error_count, cycle);
      $finish;
    end
  end

  // Inputs change half a cycle away from the sampling edge, and carry
  // filler data while not valid
  always @(negedge clk) begin
    filler        = {4{cycle[31:0] * 32'h9E37_79B1}};
    wr_valid      = wr_cur;
    wr_data       = wr_cur ? wr_cur_data : filler;
    xlt_rsp_valid = rsp_cur;
    xlt_rsp_data  = rsp_cur ? rsp_cur_data : ~filler;
    xlt_req_ready = xlt_req_ready_next;
    dma_ready     = dma_ready_next;
    err_ready     = err_ready_next;
  end

  // ========================================================================
  // Ring clock: frame checks and ring master
  // ========================================================================

  function automatic bit ring_window(longint first, longint last);
    return !(last < ring_fall || first > ring_rise + 1);
  endfunction

  function automatic void ring_result(rob_ring_command command, bit [47:0] frame_out, realtime input_time);
    bit [1:0] status;
    status = frame_out[46:45];
    if (!command.first_seen) begin
      command.first_seen   = 1'b1;
      command.first_status = status;
    end
    ring_inflight = 1'b0;
    if (command.write && command.address == ADDR_FLOW_CLEAR && status == FRAME_DONE) begin
      ring_model.pending_possible = 1'b1;
      last_take_time              = $realtime;
      if (command.count_ignored) begin
        model.clear_result(command.data[9:0], 1'b0, $realtime);
      end
    end
    if (!command.write && command.address == ADDR_STATUS && status == FRAME_DONE) begin
      if (!frame_out[1] && input_time > last_take_time) begin
        ring_model.pending_possible = 1'b0;
        if (frame_out[0] && input_time > last_reset_time) begin
          ring_model.write_must_take = 1'b1;
        end
      end
    end
    if (status == FRAME_RETRY) begin
      command.retries++;
      ring_gap = ring_retry_gap;
    end else begin
      command.status    = status;
      command.result    = frame_out[31:0];
      command.done      = 1'b1;
      ring_active       = null;
    end
  endfunction

  function automatic void ring_lost(rob_ring_command command);
    ring_inflight = 1'b0;
    ring_gap      = ring_retry_gap;
    if (command.write && command.address == ADDR_FLOW_CLEAR) begin
      ring_model.pending_possible = 1'b1;
      last_take_time              = $realtime;
    end
  endfunction

  function automatic bit [47:0] noise_frame(output bit valid);
    bit [47:0] frame;
    bit [31:0] pick;
    frame    = {ring_rng32(), ring_rng32()};
    frame[47] = 1'b0;
    valid    = 1'b1;
    pick     = ring_rng_range(0, 9);
    if (pick < 2) begin
      valid = 1'b0;
    end else if (pick < 5) begin
      if (frame[43:40] == 4'd0) begin
        frame[43:40] = 4'd1 + ring_rng_range(0, 14);
      end
    end else if (pick < 7) begin
      frame[43:40] = 4'd0;
      if (frame[46:45] == FRAME_NEW) begin
        frame[46:45] = 2'd1 + ring_rng_range(0, 2);
      end
    end else if (pick < 9) begin
      frame[43:40] = 4'd0;
      frame[46:45] = FRAME_NEW;
      frame[44]    = 1'b0;
      frame[39:32] = ring_rng_range(0, 7);
    end else begin
      frame[43:40] = 4'd0;
      frame[46:45] = FRAME_NEW;
      frame[44]    = 1'b1;
      if (frame[39:32] == ADDR_FLOW_CLEAR) begin
        frame[39:32] = ADDR_ID;
      end
    end
    return frame;
  endfunction

  always @(posedge ring_clk) begin : ring_engine
    int              slot;
    int              back;
    bit              window;
    bit              in_valid;
    bit [47:0]       in_data;
    rob_ring_command command;
    string           message;

    ring_cycle  = ring_cycle + 1;
    error_cycle = cycle;

    // Ring reset
    if (ring_rst_n !== 1'b1) begin
      if (!ring_reset_seen) begin
        ring_reset_seen = 1'b1;
        ring_fall       = ring_cycle;
        ring_rise       = 64'h7FFF_FFFF_FFFF;
        last_reset_time = $realtime;
        ring_model.write_must_take = 1'b0;
      end
    end else if (ring_reset_seen) begin
      ring_reset_seen = 1'b0;
      ring_rise       = ring_cycle;
    end

    // Frame sampled at this edge
    slot               = ring_cycle % 4;
    hist_valid[slot]   = (ring_in_valid === 1'b1);
    hist_data[slot]    = ring_in_data;
    hist_command[slot] = ring_in_command;
    hist_time[slot]    = $realtime;

    // Frame out now is the frame in two edges ago
    if (ring_cycle > 2) begin
      back     = (ring_cycle - 2) % 4;
      in_valid = hist_valid[back];
      in_data  = hist_data[back];
      command  = hist_command[back];
      window   = ring_window(ring_cycle - 2, ring_cycle);
      if (in_valid && ring_rise != 64'h7FFF_FFFF_FFFF && ring_cycle - 2 >= ring_rise && ring_cycle - 2 <= ring_rise + 2) begin
        if (ring_out_valid === 1'b1) begin
          after_reset_returned[ring_cycle - 2 - ring_rise]++;
        end else begin
          after_reset_lost[ring_cycle - 2 - ring_rise]++;
        end
      end
      if (ring_cycle >= ring_fall + 3 && ring_cycle <= ring_rise + 1) begin
        if (ring_out_valid !== 1'b0) begin
          report_error($sformatf("ring_out_valid is %b during the ring reset", ring_out_valid));
        end
        if (command != null) begin
          ring_lost(command);
        end
      end else if ($isunknown(ring_out_valid)) begin
        if (!window) begin
          report_error("ring_out_valid unknown");
        end
        if (command != null) begin
          ring_lost(command);
        end
      end else if (ring_out_valid === 1'b1) begin
        ring_frames++;
        if ($isunknown(ring_out_data)) begin
          report_error($sformatf("unknown ring_out_data %h", ring_out_data));
        end
        if (!in_valid) begin
          report_error($sformatf("ring_out frame %h two cycles after an empty slot", ring_out_data));
        end else begin
          ring_model.core_ready_certain = core_up && (hist_time[back] - core_ready_time > 60.0);
          ring_model.core_down_certain  = !core_up && (hist_time[back] - core_fall_time > 60.0);
          if (ring_model.addressed(in_data)) begin
            ring_addressed++;
          end
          message = ring_model.check(in_data, ring_out_data, $realtime, window);
          if (message != "") begin
            report_error(message);
          end
          if (command != null) begin
            ring_result(command, ring_out_data, hist_time[back]);
          end
        end
      end else begin
        if (in_valid && !window && !(command != null && command.loss_allowed)) begin
          report_error($sformatf("ring frame %h was lost", in_data));
        end
        if (command != null) begin
          ring_lost(command);
        end
      end
    end

    // Ring master: one command in flight, idle slots carry other traffic
    ring_next_command = null;
    ring_next_valid   = 1'b0;
    ring_next_data    = {ring_rng32(), ring_rng32()};
    if (ring_gap != 0) begin
      ring_gap--;
    end
    if (ring_active == null && ring_queue.size() != 0) begin
      ring_active = ring_queue.pop_front();
    end
    if (ring_active != null && !ring_inflight && ring_gap == 0) begin
      ring_next_valid   = 1'b1;
      ring_next_data    = ring_active.frame();
      ring_next_command = ring_active;
      ring_inflight     = 1'b1;
      ring_active.attempts++;
      if (ring_active.attempts > 2000) begin
        report_error($sformatf("ring command %h repeated 2000 times", ring_active.frame()));
        ring_active.done = 1'b1;
        ring_active      = null;
        ring_inflight    = 1'b0;
      end
    end else if (ring_noise_pct != 0 && ring_rng_range(0, 99) < ring_noise_pct) begin
      ring_next_data = noise_frame(ring_next_valid);
    end

    // Scripted frames, one at every edge, which a test starts with the
    // master idle
    if (ring_script.size() != 0) begin
      ring_next_command            = ring_script.pop_front();
      ring_next_command.sent_cycle = ring_cycle + 1;
      ring_next_command.attempts++;
      ring_next_valid              = 1'b1;
      ring_next_data               = ring_next_command.frame();
    end
  end

  always @(negedge ring_clk) begin
    ring_in_valid   = ring_next_valid;
    ring_in_data    = ring_next_data;
    ring_in_command = ring_next_command;
  end

  // ========================================================================
  // Test steps
  // ========================================================================

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int unsigned count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic post(bit [9:0] qp, int unsigned count = 1);
    repeat (count) begin
      wr_queue.push_back(make_work(qp));
    end
  endtask

  task automatic wait_input_idle(int unsigned limit = 200000);
    int unsigned waited;
    waited = 0;
    while (!input_idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_issued(bit [9:0] qp, bit [15:0] seq, output rob_request request);
    int unsigned waited;
    waited  = 0;
    request = find_live(qp, seq);
    while (!is_issued(request) && waited < 5000) begin
      @(negedge clk);
      waited++;
      request = find_live(qp, seq);
    end
    if (!is_issued(request)) begin
      report_error($sformatf("QP %0d seq %0d got no translation request", qp, seq));
    end
  endtask

  task automatic wait_released(rob_request request, int unsigned limit = 5000);
    int unsigned waited;
    waited = 0;
    while (!is_gone(request) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!is_gone(request)) begin
      report_error($sformatf("%s not released within %0d cycles", request.name(), limit));
    end
  endtask

  // Lets one held request answer in the next cycle
  function automatic void respond_now(rob_request request, bit fault = 1'b0);
    if (request == null) begin
      return;
    end
    request.hold       = 1'b0;
    request.due        = cycle;
    request.plan_fault = fault;
  endfunction

  function automatic void set_readies(int unsigned request_pct, int unsigned dma_pct, int unsigned err_pct);
    xlt_req_ready_pct = request_pct;
    dma_ready_pct     = dma_pct;
    err_ready_pct     = err_pct;
  endfunction

  function automatic void release_holds();
    for (int q = 0; q < QPS; q++) begin
      hold_qp[q] = 1'b0;
    end
    foreach (pending[i]) begin
      pending[i].hold = 1'b0;
      if (pending[i].due > cycle + lat_max) begin
        pending[i].due = cycle + lat_max;
      end
    end
  endfunction

  task automatic drain(int unsigned limit = 40000);
    int unsigned waited;
    gen_on   = 1'b0;
    miss_pct = 0;
    dup_pct  = 0;
    release_holds();
    set_readies(100, 100, 100);
    wr_valid_pct = 100;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(negedge clk);
      waited++;
      if (waited % 1000 == 0) begin
        release_holds();
      end
    end
    if (!drained()) begin
      report_error($sformatf("not drained after %0d cycles: %0d requests outstanding, %0d awaiting translation request, %0d awaiting response",
                             limit, model.live_total, model.issue_queue.size(), pending.size()));
      model.dump_live(12);
    end
  endtask

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data, output rob_ring_command command);
    int unsigned waited;
    command = new(write, address, data);
    ring_queue.push_back(command);
    waited = 0;
    while (!command.done && waited < 20000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!command.done) begin
      report_error($sformatf("ring command %h got no answer", command.frame()));
    end
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] value);
    rob_ring_command command;
    ring_access(1'b0, address, '0, command);
    value = command.result;
  endtask

  // Software waits for the core and for no clear pending before a clear
  task automatic wait_ring_idle(int unsigned limit = 400);
    bit [31:0]   value;
    int unsigned tries;
    tries = 0;
    ring_read(ADDR_STATUS, value);
    while ((value[0] != 1'b1 || value[1] != 1'b0) && tries < limit) begin
      ring_read(ADDR_STATUS, value);
      tries++;
    end
    if (value[0] != 1'b1 || value[1] != 1'b0) begin
      report_error($sformatf("STATUS still %h after %0d reads", value, tries));
    end
  endtask

  // Clear of one QP's error state, waited until the core has handled it
  task automatic ring_clear(bit [9:0] qp, bit applied);
    rob_ring_command command;
    command = new(1'b1, ADDR_FLOW_CLEAR, {22'd0, qp});
    command.count_ignored = !applied;
    model.clear_window[qp] = applied;
    ring_queue.push_back(command);
    while (!command.done) begin
      @(negedge ring_clk);
    end
    if (command.status != FRAME_DONE) begin
      report_error($sformatf("clear of QP %0d ended with status %0d", qp, command.status));
    end
    wait_ring_idle();
    if (applied) begin
      model.clear_result(qp, 1'b1, $realtime);
    end
    model.clear_window[qp] = 1'b0;
  endtask

  // Counters are read once their copies must be current
  task automatic check_counters();
    bit [31:0] value;
    wait_ring(80);
    wait_cycles(80);
    for (int index = 0; index < 3; index++) begin
      ring_read(ADDR_RSP_DROPPED + 8'(index), value);
      if (model.last_change[index] < $realtime - ring_model.counter_age - 2.0 * ring_period &&
          value != model.count[index]) begin
        report_error($sformatf("counter at address %0d read %0d, expected %0d", ADDR_RSP_DROPPED + 8'(index), value, model.count[index]));
      end
    end
    $display("counters: RSP_DROPPED %0d CLEAR_IGNORED %0d FAULTS %0d",
             model.count[CNT_RSP_DROPPED], model.count[CNT_CLEAR_IGNORED], model.count[CNT_FAULTS]);
  endtask

  task automatic wait_core_ready(int unsigned limit = 2000);
    int unsigned waited;
    waited = 0;
    while (!(wr_ready_up && rsp_ready_up) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!(wr_ready_up && rsp_ready_up)) begin
      report_error("core not ready after its reset");
    end
  endtask

  // Reset held low for a number of rising clock edges
  task automatic core_reset(int unsigned clocks, real phase = 0.25);
    @(negedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    repeat (clocks) @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int unsigned clocks, real phase = 0.25);
    @(negedge ring_clk);
    #(phase * ring_period);
    ring_rst_n = 1'b0;
    repeat (clocks) @(posedge ring_clk);
    #(phase * ring_period);
    ring_rst_n = 1'b1;
  endtask

  task automatic last_summary();
    if (model.last_owed_count() != 0) begin
      report_error($sformatf("%0d QPs end on an error completion with last 0", model.last_owed_count()));
    end
    $display("last: %0d error completions with last 1, %0d with last 0, %0d checked against the slice pins",
             model.last_set, model.last_clear, model.last_watched);
    for (int i = 0; i < WINDOW_SPAN; i++) begin
      if (model.window_none[i][0] + model.window_none[i][1] != 0) begin
        $display("last window: later request at p%s without a wait: %0d with last 0, %0d with last 1",
                 signed_text(i + WINDOW_FIRST), model.window_none[i][0], model.window_none[i][1]);
      end
    end
    if (model.window_waited[0] + model.window_waited[1] != 0) begin
      $display("last window: %0d later requests waited for a credit (longest %0d cycles): %0d with last 0, %0d with last 1",
               model.window_waited[0] + model.window_waited[1], model.window_longest, model.window_waited[0], model.window_waited[1]);
    end
    if ((run_has("random") || run_has("last_clear")) && (model.last_set == 0 || model.last_clear == 0)) begin
      report_error($sformatf("run %s gave %0d error completions with last 1 and %0d with last 0", test_name, model.last_set, model.last_clear));
    end
  endtask

  task automatic finish_test();
    bit [31:0] value;
    drain();
    check_counters();
    ring_read(ADDR_ID, value);
    wait_ring_idle();
    if (model.live_total != 0) begin
      report_error($sformatf("%0d requests never released", model.live_total));
    end
    if (revision_a1) begin
      last_summary();
    end
    $display("summary: %0d accepted, %0d DMA read requests, %0d error completions (%0d status 1, %0d status 2), %0d responses, %0d core resets, %0d ring frames (%0d addressed), %0d cycles",
             model.accepted, model.released_dma, model.released_err, model.released_fault, model.released_flush,
             model.responses, core_resets, ring_frames, ring_addressed, cycle);
    $display("resets: wr_ready up at most %0d cycles after rst_n rose; ring frames in the 1st/2nd/3rd ring cycle after a ring reset: returned %0d/%0d/%0d, lost %0d/%0d/%0d",
             init_cycles_max, after_reset_returned[0], after_reset_returned[1], after_reset_returned[2],
             after_reset_lost[0], after_reset_lost[1], after_reset_lost[2]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  function automatic void start_traffic(int mode, int unsigned count);
    gen_mode = mode;
    gen_left = count;
    gen_on   = 1'b1;
  endfunction

  // ========================================================================
  // Run: workload
  // ========================================================================

  task automatic test_workload();
    longint    accept_start;
    longint    release_start;
    longint    cycle_start;
    real       accept_rate;
    real       release_rate;
    bit [31:0] value;
    int unsigned qps_seen;

    lat_min = 2;
    lat_max = 8;
    shuffle_sweep();
    start_traffic(GEN_SWEEP, 32'hFFFF_FFFF);
    ring_read(ADDR_ID, value);
    wait_cycles(800);

    accept_start  = accept_count;
    release_start = dma_count;
    cycle_start   = cycle;
    wait_cycles(5000);
    accept_rate  = real'(accept_count - accept_start) / real'(cycle - cycle_start);
    release_rate = real'(dma_count - release_start) / real'(cycle - cycle_start);
    gen_on = 1'b0;

    qps_seen = 0;
    for (int q = 0; q < QPS; q++) begin
      if (model.next_seq[q] != 0) begin
        qps_seen++;
      end
    end
    $display("workload: window of %0d cycles, %0d QPs used", cycle - cycle_start, qps_seen);
    $display("FIGURE accept_per_cycle %0.4f", accept_rate);
    $display("FIGURE release_per_cycle %0.4f", release_rate);
    if (accept_rate < 1.0) begin
      report_error($sformatf("accept_per_cycle %0.4f below 1.0", accept_rate));
    end
    if (release_rate < 0.99) begin
      report_error($sformatf("release_per_cycle %0.4f below 0.99", release_rate));
    end
    if (qps_seen != QPS) begin
      report_error($sformatf("workload used %0d QPs", qps_seen));
    end
    drain();
    measure_latency();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ========================================================================
  // Head latency and chain gap, each QP alone in the block
  // ========================================================================

  task automatic measure_latency();
    rob_request  request;
    rob_request  chain [$];
    longint      latency;
    longint      worst_latency;
    longint      worst_gap;
    longint      gap;
    bit [9:0]    qp;
    int unsigned length;

    // Head latency, one request alone in the block
    worst_latency = 0;
    for (int trial = 0; trial < 8; trial++) begin
      qp = 10'(trial * 129 + 3);
      hold_qp[qp] = 1'b1;
      post(qp);
      wait_issued(qp, model.next_seq[qp], request);
      wait_cycles(30);
      hold_qp[qp] = 1'b0;
      respond_now(request);
      wait_released(request);
      latency = dma_rise_cycle - request.response_cycle;
      $display("head latency: QP %0d slice %0d, %0d cycles", qp, qp[1:0], latency);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      wait_cycles(20);
    end

    // Chain of one QP alone, every later entry translated before the head
    worst_gap = 0;
    for (int trial = 0; trial < 4; trial++) begin
      qp     = 10'(trial * 257 + 40);
      length = 24;
      hold_and_post(qp, length, chain);
      if (chain.size() != length || chain[0] == null || chain[length - 1] == null) begin
        report_error($sformatf("chain of QP %0d not set up", qp));
        return;
      end
      for (int i = 1; i < length; i++) begin
        respond_now(chain[i]);
        wait_cycles(rng_range(0, 2));
      end
      hold_qp[qp] = 1'b0;
      wait_cycles(60);
      trace_qp.delete();
      trace_seq.delete();
      trace_cycle.delete();
      trace_rise.delete();
      trace_on = 1'b1;
      respond_now(chain[0]);
      wait_released(chain[length - 1]);
      trace_on = 1'b0;
      latency = trace_rise[0] - chain[0].response_cycle;
      $display("head latency: QP %0d behind a translated chain, %0d cycles", qp, latency);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      for (int i = 1; i < trace_cycle.size(); i++) begin
        gap = trace_cycle[i] - trace_cycle[i - 1];
        if (gap > worst_gap) begin
          worst_gap = gap;
        end
      end
      if (trace_cycle.size() != length) begin
        report_error($sformatf("chain of QP %0d: %0d releases traced, expected %0d", qp, trace_cycle.size(), length));
      end
      $display("chain: QP %0d, %0d releases from cycle %0d to %0d", qp, trace_cycle.size(), trace_cycle[0], trace_cycle[trace_cycle.size() - 1]);
      wait_cycles(20);
    end
    $display("FIGURE head_latency_cycles %0d", worst_latency);
    $display("FIGURE chain_gap_cycles %0d", worst_gap);
    if (worst_latency > 10) begin
      report_error($sformatf("head_latency_cycles %0d above 10", worst_latency));
    end
    if (worst_gap > 2) begin
      report_error($sformatf("chain_gap_cycles %0d above 2", worst_gap));
    end
    drain();
  endtask

  // ========================================================================
  // Head latency of an entry parked behind its QP's DMA read request
  // ========================================================================

  localparam int HEAD_LATENCY     = 8;
  localparam int PARKED_WAIT      = 400;

  // The later of two requests of a QP is answered after the walk has passed
  // it, while the earlier one waits at the DMA output behind dma_ready low.
  // dma_ready rises 0 to 3 cycles after that response, so the output buffer
  // is empty again when the later request is granted, and the later request
  // must show on dma_valid exactly 8 cycles after its response, as a head
  // answered alone. Before each trial one more DMA read request leaves and
  // a chain of held requests of another QP grows by one, so the parked
  // entry steps through the slice's entries and the earlier request's
  // record through every slot.
  task automatic parked_latency(int slice);
    rob_request  chain [$];
    rob_request  blockers [$];
    rob_request  spacer;
    rob_request  request;
    bit [9:0]    qp;
    bit [9:0]    blocker_qp;
    bit [15:0]   blocker_seq;
    longint      offered;
    longint      expected;
    int unsigned waited;
    int unsigned misses;
    int unsigned low_entry;
    int unsigned high_entry;
    int unsigned distinct;
    bit          parked [ENTRIES];

    drain();
    dma_offer_cycle.delete();
    for (int e = 0; e < ENTRIES; e++) begin
      parked[e] = 1'b0;
    end
    offer_watch_on = 1'b1;
    misses         = 0;
    low_entry      = ENTRIES;
    high_entry     = 0;
    blocker_qp     = fresh_qp(slice);
    hold_qp[blocker_qp] = 1'b1;
    for (int trial = 0; trial < entries - 1; trial++) begin
      // One more DMA read request, then one more held entry
      set_readies(100, 100, 100);
      if (trial != 0) begin
        post_answered(fresh_qp(slice), 1'b0, spacer);
        wait_released(spacer, PARKED_WAIT);
        blocker_seq = model.next_seq[blocker_qp];
        post(blocker_qp);
        wait_issued(blocker_qp, blocker_seq, request);
        blockers.push_back(request);
      end

      // Earlier request sent to the DMA output and held there
      set_readies(100, 0, 100);
      qp = fresh_qp(slice);
      hold_and_post(qp, 2, chain);
      answer(chain, 0);
      waited = 0;
      while (!dma_offer_cycle.exists(plan_key(qp, chain[0].seq)) && waited < PARKED_WAIT) begin
        @(negedge clk);
        waited++;
      end
      if (!dma_offer_cycle.exists(plan_key(qp, chain[0].seq))) begin
        report_error($sformatf("parked head: %s not offered on dma_valid within %0d cycles of its response", chain[0].name(), PARKED_WAIT));
      end

      // Later request answered, then dma_ready raised
      answer(chain, 1);
      wait_cycles(trial % 4);
      set_readies(100, 100, 100);
      hold_qp[qp] = 1'b0;
      wait_released(chain[0], PARKED_WAIT);
      wait_released(chain[1], PARKED_WAIT);
      parked[chain[1].tag[7:0]] = 1'b1;
      if (chain[1].tag[7:0] < low_entry) begin
        low_entry = chain[1].tag[7:0];
      end
      if (chain[1].tag[7:0] > high_entry) begin
        high_entry = chain[1].tag[7:0];
      end
      expected = chain[1].response_cycle + HEAD_LATENCY;
      if (!dma_offer_cycle.exists(plan_key(qp, chain[1].seq))) begin
        misses++;
        report_error($sformatf("parked head: %s (entry %0d) never offered on dma_valid", chain[1].name(), chain[1].tag[7:0]));
      end else begin
        offered = dma_offer_cycle[plan_key(qp, chain[1].seq)];
        if (offered != expected) begin
          misses++;
          report_error($sformatf("parked head: %s (entry %0d) behind %s: dma_valid %0d cycles after its response, expected %0d",
                                 chain[1].name(), chain[1].tag[7:0], chain[0].name(), offered - chain[1].response_cycle, HEAD_LATENCY));
        end
      end
    end
    offer_watch_on = 1'b0;
    distinct = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      distinct += parked[e];
    end
    $display("parked head: slice %0d, %0d trials, parked entries %0d to %0d (%0d distinct), %0d not offered %0d cycles after their response",
             slice, entries - 1, low_entry, high_entry, distinct, misses, HEAD_LATENCY);
    hold_qp[blocker_qp] = 1'b0;
    foreach (blockers[i]) begin
      respond_now(blockers[i]);
    end
    drain();
  endtask

  // ========================================================================
  // Run: latency again, then every request into one slice
  // ========================================================================

  task automatic test_latency();
    longint accept_start;
    longint release_start;
    longint cycle_start;
    real    accept_rate;
    real    release_rate;

    measure_latency();
    parked_latency(0);
    parked_fault(0);
    parked_appends();

    gen_list.delete();
    for (int q = 2; q < QPS; q += 4) begin
      gen_list.push_back(10'(q));
    end
    start_traffic(GEN_LIST, 32'hFFFF_FFFF);
    wait_cycles(800);
    accept_start  = accept_count;
    release_start = dma_count;
    cycle_start   = cycle;
    wait_cycles(4000);
    accept_rate  = real'(accept_count - accept_start) / real'(cycle - cycle_start);
    release_rate = real'(dma_count - release_start) / real'(cycle - cycle_start);
    gen_on = 1'b0;
    $display("FIGURE one_slice_accept_per_cycle %0.4f", accept_rate);
    $display("FIGURE one_slice_release_per_cycle %0.4f", release_rate);
    if (accept_rate < 1.0) begin
      report_error($sformatf("one slice: %0.4f accepted per cycle, below 1.0", accept_rate));
    end
    if (release_rate < 0.99) begin
      report_error($sformatf("one slice: %0.4f released per cycle, below 0.99", release_rate));
    end
  endtask

  // ========================================================================
  // Run: faults, error state, clears and counters
  // ========================================================================

  task automatic hold_and_post(bit [9:0] qp, int unsigned count, ref rob_request chain [$]);
    rob_request request;
    bit [15:0]  first;
    hold_qp[qp] = 1'b1;
    first = model.next_seq[qp];
    post(qp, count);
    chain.delete();
    for (int i = 0; i < count; i++) begin
      wait_issued(qp, first + 16'(i), request);
      chain.push_back(request);
    end
  endtask

  task automatic answer(ref rob_request chain [$], input int index, input bit fault = 1'b0);
    respond_now(chain[index], fault);
    while (!chain[index].responded && !chain[index].dropped) begin
      @(negedge clk);
    end
  endtask

  task automatic test_faults();
    rob_request      chain [$];
    rob_request      request;
    rob_ring_command command;
    rob_ring_command second;
    bit [31:0]       value;
    bit [127:0]      stale;
    longint          errors_before;
    longint          slice_before [SLICES];
    bit [9:0]        qp;
    bit [9:0]        faulty [$];

    // Fault on the head, every later request flushed (DR-1)
    hold_and_post(10'd9, 6, chain);
    answer(chain, 0, 1'b1);
    for (int i = 5; i >= 1; i--) begin
      answer(chain, i);
    end
    hold_qp[9] = 1'b0;
    drain();
    post(10'd9, 3);
    drain();
    ring_clear(10'd9, 1'b1);
    post(10'd9, 3);
    drain();

    // Faulted heads in many flows of one slice, more requests than entries
    for (int f = 0; f < 40; f++) begin
      qp = 10'(f * 4 + 2 + 256);
      fault_plan[plan_key(qp, model.next_seq[qp])] = 1'b1;
      post(qp, 8);
    end
    drain();

    // Fault on a later entry with earlier entries outstanding
    hold_and_post(10'd14, 6, chain);
    answer(chain, 3, 1'b1);
    answer(chain, 5);
    answer(chain, 4);
    answer(chain, 1);
    answer(chain, 0);
    answer(chain, 2);
    hold_qp[14] = 1'b0;
    drain();

    // Later entries answered before the fault
    hold_and_post(10'd23, 5, chain);
    answer(chain, 4);
    answer(chain, 2);
    answer(chain, 3);
    answer(chain, 0);
    wait_cycles(40);
    answer(chain, 1, 1'b1);
    hold_qp[23] = 1'b0;
    drain();

    // Fault on the second entry with dma_ready held low (DR-3)
    set_readies(100, 0, 100);
    errors_before = err_count;
    hold_and_post(10'd32, 2, chain);
    answer(chain, 1, 1'b1);
    answer(chain, 0);
    hold_qp[32] = 1'b0;
    post(10'd36, 4);
    post(10'd37, 4);
    wait_cycles(300);
    if (err_count != errors_before) begin
      report_error("an error completion left while the earlier DMA read request of its QP waited");
    end
    set_readies(100, 100, 100);
    drain();

    // err_ready held low: DMA read requests keep flowing in every slice (DR-4)
    set_readies(100, 100, 0);
    faulty = {10'd1, 10'd5, 10'd2, 10'd13};
    foreach (faulty[i]) begin
      qp_blocked[faulty[i]] = 1'b1;
      fault_plan[plan_key(faulty[i], model.next_seq[faulty[i]])] = 1'b1;
      post(faulty[i], 10);
    end
    for (int q = 0; q < QPS; q++) begin
      if (model.in_error[q]) begin
        qp_blocked[q] = 1'b1;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_before[s] = dma_slice_count[s];
    end
    shuffle_sweep();
    start_traffic(GEN_SWEEP, 3000);
    wait_input_idle();
    wait_cycles(600);
    if (model.healthy_waiting() != 0) begin
      report_error($sformatf("%0d translated requests of healthy QPs still held while err_ready is low", model.healthy_waiting()));
      model.dump_live(8);
    end
    for (int s = 0; s < SLICES; s++) begin
      $display("err_ready low: slice %0d released %0d DMA read requests", s, dma_slice_count[s] - slice_before[s]);
      if (dma_slice_count[s] - slice_before[s] < 500) begin
        report_error($sformatf("slice %0d released only %0d DMA read requests while err_ready was low", s, dma_slice_count[s] - slice_before[s]));
      end
    end
    set_readies(100, 100, 100);
    drain();
    foreach (faulty[i]) begin
      qp_blocked[faulty[i]] = 1'b0;
    end

    // Clears: ignored while the QP holds requests, applied once it is empty
    hold_and_post(10'd40, 2, chain);
    ring_clear(10'd40, 1'b0);
    hold_qp[40] = 1'b0;
    drain();
    fault_plan[plan_key(10'd40, model.next_seq[40])] = 1'b1;
    post(10'd40, 1);
    drain();
    hold_and_post(10'd40, 1, chain);
    ring_clear(10'd40, 1'b0);
    hold_qp[40] = 1'b0;
    drain();
    ring_clear(10'd40, 1'b1);
    post(10'd40, 2);
    drain();

    // Back-to-back clears: the second may find the first pending
    command = new(1'b1, ADDR_FLOW_CLEAR, 32'd100);
    second  = new(1'b1, ADDR_FLOW_CLEAR, 32'd101);
    ring_queue.push_back(command);
    ring_queue.push_back(second);
    while (!second.done) begin
      @(negedge ring_clk);
    end
    $display("back-to-back clears: first status %0d, second first returned %0d after %0d repeats", command.status, second.first_status, second.retries);
    wait_ring_idle();

    // Surely dropped responses: a duplicate, and one to a free entry
    hold_and_post(10'd44, 3, chain);
    answer(chain, 1);
    answer(chain, 2);
    stale = {rng64(), rng64()};
    stale[73:64] = chain[1].tag;
    stale[74]    = 1'b1;
    inject_queue.push_back(stale);
    wait_cycles(20);
    while (model.live_slice[3] != 0 || model.issue_slice[3] != 0) begin
      @(negedge clk);
    end
    stale = {rng64(), rng64()};
    stale[73:64] = {2'd3, 8'(rng_range(0, 255))};
    if (model.surely_dropped(stale[73:64])) begin
      inject_queue.push_back(stale);
    end
    wait_cycles(20);
    answer(chain, 0);
    hold_qp[44] = 1'b0;
    drain();

    // Register map
    ring_access(1'b0, ADDR_FLOW_CLEAR, 32'hFFFF_FFFF, command);
    ring_access(1'b1, ADDR_ID, 32'h1234_5678, command);
    ring_access(1'b1, ADDR_STATUS, 32'h3, command);
    ring_access(1'b1, ADDR_FAULTS, 32'h0, command);
    ring_access(1'b0, 8'h06, 32'h0, command);
    ring_access(1'b0, 8'hFF, 32'h0, command);
    ring_access(1'b1, 8'h80, 32'h0, command);
    ring_read(ADDR_ID, value);
    if (value != id_value()) begin
      report_error($sformatf("ID %h", value));
    end

    // Random faults with everything else flowing
    fault_pct = 10;
    shuffle_sweep();
    start_traffic(GEN_SWEEP, 3000);
    wait_input_idle();
    fault_pct = 0;

    // E192's runs only, so that the runs of A0, A1 and B0 stay as
    // released: error state held in every group of flows, after the fault
    // has left a later request still leaves as an error completion until
    // the clear
    if (revision_e192) begin
      drain();
      for (int group = 0; group < FLOWS_PER_SLICE / 8; group++) begin
        qp = {5'(group), 3'(group % 8), 2'(group % 4)};
        fault_drained(qp);
        post_released(qp);
        ring_clear(qp, 1'b1);
        post_released(qp);
      end
      busy_error_groups();
    end
  endtask

  // One flow of each group of eight in every slice: its faulted head leaves
  // while the next request is still unanswered and linked, so the walk does
  // not mark the flow empty. A request appended to the flow while it is
  // still busy must leave as an error completion, and the flow is cleared.
  // No other flow of the group is active, so only the error mark itself
  // can open the group's gate in the cycle of the faulted pick.
  task automatic busy_error_groups();
    bit [9:0]    flows [$];
    bit [15:0]   first [$];
    rob_request  heads [$];
    rob_request  seconds [$];
    rob_request  appended [$];
    rob_request  request;
    longint      errors_before;
    longint      dma_before;

    drain();
    for (int group = 0; group < FLOWS_PER_SLICE / 8; group++) begin
      for (int s = 0; s < SLICES; s++) begin
        flows.push_back({5'(group), 3'((group + s + 3) % 8), 2'(s)});
      end
    end
    foreach (flows[i]) begin
      if (model.in_error[flows[i]]) begin
        ring_clear(flows[i], 1'b1);
      end
    end
    errors_before = err_count;
    dma_before    = dma_count;

    // Two requests of each flow, answers held
    foreach (flows[i]) begin
      hold_qp[flows[i]] = 1'b1;
      first.push_back(model.next_seq[flows[i]]);
      post(flows[i], 2);
    end
    foreach (flows[i]) begin
      wait_issued(flows[i], first[i], request);
      heads.push_back(request);
      wait_issued(flows[i], first[i] + 16'd1, request);
      seconds.push_back(request);
    end

    // Faulted heads leave, the second requests stay linked behind them
    foreach (heads[i]) begin
      respond_now(heads[i], 1'b1);
    end
    foreach (heads[i]) begin
      wait_released(heads[i]);
    end

    // One more request of each busy flow
    foreach (flows[i]) begin
      post(flows[i], 1);
    end
    foreach (flows[i]) begin
      wait_issued(flows[i], first[i] + 16'd2, request);
      appended.push_back(request);
    end
    foreach (seconds[i]) begin
      if (is_gone(seconds[i])) begin
        report_error($sformatf("busy flow in error: QP %0d seq %0d left before its answer", flows[i], first[i] + 16'd1));
      end
    end

    // The appended requests answered first, then the linked ones
    foreach (appended[i]) begin
      respond_now(appended[i]);
    end
    wait_cycles(20);
    foreach (seconds[i]) begin
      respond_now(seconds[i]);
    end
    foreach (flows[i]) begin
      hold_qp[flows[i]] = 1'b0;
    end
    foreach (flows[i]) begin
      wait_released(seconds[i]);
      wait_released(appended[i]);
    end
    $display("busy flows in error: %0d flows, %0d error completions, %0d DMA read requests",
             flows.size(), err_count - errors_before, dma_count - dma_before);
    if (err_count - errors_before != 3 * flows.size() || dma_count != dma_before) begin
      report_error($sformatf("busy flows in error: %0d error completions and %0d DMA read requests from %0d flows, expected %0d and 0",
                             err_count - errors_before, dma_count - dma_before, flows.size(), 3 * flows.size()));
    end

    // Each flow cleared, then released normally
    foreach (flows[i]) begin
      ring_clear(flows[i], 1'b1);
    end
    dma_before = dma_count;
    foreach (flows[i]) begin
      post(flows[i], 1);
    end
    drain();
    if (dma_count - dma_before != flows.size()) begin
      report_error($sformatf("cleared flows: %0d DMA read requests from %0d flows", dma_count - dma_before, flows.size()));
    end
  endtask

  // ========================================================================
  // Run: error completions while dma_ready is low
  // ========================================================================

  // Limit from a response to the transfer of its error completion: the
  // head latency of the interface datasheet (section 4.5, 10 cycles,
  // stated for DMA read requests) and 10 cycles of margin
  localparam int ERROR_LATENCY_LIMIT = 20;

  int unsigned fresh_flow [SLICES] = '{150, 150, 150, 150};

  // A QP of the slice that holds no request and is not in error
  function automatic bit [9:0] fresh_qp(int slice);
    bit [9:0] qp;
    for (int i = 0; i < FLOWS_PER_SLICE; i++) begin
      qp                = {8'(fresh_flow[slice]), 2'(slice)};
      fresh_flow[slice] = (fresh_flow[slice] + 1) % FLOWS_PER_SLICE;
      if (model.live[qp].size() == 0 && !model.in_error[qp] && !hold_qp[qp] && !qp_blocked[qp]) begin
        return qp;
      end
    end
    report_error($sformatf("no QP of slice %0d is free", slice));
    return qp;
  endfunction

  task automatic wait_answered(rob_request request);
    int unsigned waited;
    waited = 0;
    while (!request.responded && !request.dropped && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!request.responded) begin
      report_error($sformatf("%s got no response", request.name()));
    end
  endtask

  task automatic post_answered(bit [9:0] qp, bit fault, output rob_request request);
    bit [15:0] seq;
    seq = model.next_seq[qp];
    fault_plan[plan_key(qp, seq)] = fault;
    post(qp, 1);
    wait_issued(qp, seq, request);
    wait_answered(request);
  endtask

  // The error completion must leave within the limit of its response
  task automatic error_leaves(rob_request request, string label);
    int unsigned waited;
    longint      latency;
    waited = 0;
    while (!is_gone(request) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (is_gone(request)) begin
      latency = cycle - request.response_cycle;
      $display("dma_stall: %s, error completion of %s out %0d cycles after its response", label, request.name(), latency);
    end else begin
      latency = -1;
      $display("dma_stall: %s, error completion of %s still held after 400 cycles", label, request.name());
    end
    if (latency < 0 || latency > ERROR_LATENCY_LIMIT) begin
      report_error($sformatf("dma_stall: %s, error completion of %s not out within %0d cycles of its response with dma_ready low",
                             label, request.name(), ERROR_LATENCY_LIMIT));
    end
  endtask

  // DMA read requests of other QPs wait in one slice, then a faulted
  // request of a fresh QP of that slice. With prefill, two DMA read
  // requests of the next slice fill the DMA output buffer first, so every
  // waiting request of the slice stands in its own release path.
  task automatic stall_case(int slice, int waiting, bit prefill);
    rob_request request;
    rob_request faulted;
    bit [9:0]   qp;
    string      label;

    set_readies(100, 0, 100);
    if (prefill) begin
      for (int i = 0; i < 2; i++) begin
        post_answered(fresh_qp((slice + 1) % SLICES), 1'b0, request);
      end
    end
    for (int i = 0; i < waiting; i++) begin
      post_answered(fresh_qp(slice), 1'b0, request);
    end
    wait_cycles(60);
    qp = fresh_qp(slice);
    post_answered(qp, 1'b1, faulted);
    label = $sformatf("slice %0d, waiting DMA read requests: %0d", slice, waiting);
    if (prefill) begin
      label = {label, " behind a full DMA output buffer"};
    end
    error_leaves(faulted, label);
    drain();
    ring_clear(qp, 1'b1);
  endtask

  // An error completion waits for the DMA read request of its own QP, and
  // a faulted request of another QP of the slice still leaves
  task automatic stall_order_before(int slice, int ahead);
    rob_request chain [$];
    rob_request request;
    rob_request other;
    bit [9:0]   qp;
    bit [9:0]   other_qp;

    set_readies(100, 0, 100);
    for (int i = 0; i < ahead; i++) begin
      post_answered(fresh_qp(slice), 1'b0, request);
    end
    qp = fresh_qp(slice);
    hold_and_post(qp, 2, chain);
    answer(chain, 0);
    answer(chain, 1, 1'b1);
    other_qp = fresh_qp(slice);
    post_answered(other_qp, 1'b1, other);
    error_leaves(other, $sformatf("slice %0d, DMA read requests ahead of the held QP: %0d", slice, ahead));
    wait_cycles(200);
    if (is_gone(chain[1])) begin
      report_error($sformatf("dma_stall: error completion of %s left while the DMA read request of %s waited",
                             chain[1].name(), chain[0].name()));
    end
    hold_qp[qp] = 1'b0;
    set_readies(100, 100, 100);
    wait_released(chain[0]);
    wait_released(chain[1]);
    drain();
    ring_clear(qp, 1'b1);
    ring_clear(other_qp, 1'b1);
  endtask

  // A DMA read request waits for the error completion of its own QP. The
  // clear is written while that completion is still offered, which the
  // interface datasheet (section 4.3) tells software not to do, so only
  // the order of section 4.2 is checked. Behind gives the completions of
  // the next slice that stand at the error output first. With two, the
  // error output buffer is full and the completion waits in the error
  // queue.
  task automatic stall_order_after(int slice, int unsigned behind);
    rob_request faulted;
    rob_request later;
    rob_request request;
    bit [9:0]   qp;
    bit [9:0]   other_qps [$];
    int unsigned waited;

    set_readies(100, 0, 0);
    for (int i = 0; i < behind; i++) begin
      other_qps.push_back(fresh_qp((slice + 1) % SLICES));
      post_answered(other_qps[i], 1'b1, request);
    end
    qp = fresh_qp(slice);
    post_answered(qp, 1'b1, faulted);
    if (behind) begin
      wait_cycles(100);
    end else begin
      waited = 0;
      while (!(err_valid === 1'b1 && err_data[9:0] == qp && err_data[25:10] == faulted.seq) && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 200) begin
        report_error($sformatf("dma_stall: error completion of %s not offered at the error output", faulted.name()));
      end
    end
    ring_clear(qp, 1'b1);
    post_answered(qp, 1'b0, later);
    wait_cycles(100);
    set_readies(100, 100, 0);
    wait_cycles(100);
    if (is_gone(later)) begin
      report_error($sformatf("dma_stall: DMA read request of %s left while the error completion of %s waited",
                             later.name(), faulted.name()));
    end
    if (is_gone(faulted)) begin
      report_error($sformatf("dma_stall: error completion of %s left with err_ready low", faulted.name()));
    end
    set_readies(100, 100, 100);
    wait_released(faulted);
    wait_released(later);
    drain();
    foreach (other_qps[i]) begin
      ring_clear(other_qps[i], 1'b1);
    end
  endtask

  // Every error completion of the list is first offered after the last
  // DMA read request of its own QP ahead of it in the list has left on
  // dma_*. Gives the least distance in cycles, or -1 with no such pair.
  function automatic longint offered_after_dma(rob_request list [$], string label);
    longint sent;
    longint offered;
    longint least;
    least = -1;
    foreach (list[i]) begin
      if (list[i].fault && !err_offer_cycle.exists(plan_key(list[i].qp, list[i].seq))) begin
        report_error($sformatf("dma_stall: %s, no offer of the error completion of %s was seen", label, list[i].name()));
      end
      if (!err_offer_cycle.exists(plan_key(list[i].qp, list[i].seq))) begin
        continue;
      end
      offered = err_offer_cycle[plan_key(list[i].qp, list[i].seq)];
      sent    = -1;
      foreach (list[j]) begin
        if (list[j].qp == list[i].qp && 16'(list[i].seq - list[j].seq) != 16'd0 && 16'(list[i].seq - list[j].seq) < 16'h8000 &&
            dma_sent_cycle.exists(plan_key(list[j].qp, list[j].seq))) begin
          if (dma_sent_cycle[plan_key(list[j].qp, list[j].seq)] > sent) begin
            sent = dma_sent_cycle[plan_key(list[j].qp, list[j].seq)];
          end
        end
      end
      if (sent < 0) begin
        continue;
      end
      if (offered <= sent) begin
        report_error($sformatf("dma_stall: %s, error completion of %s offered in cycle %0d, its QP's DMA read request sent in cycle %0d",
                               label, list[i].name(), offered, sent));
      end
      if (least < 0 || offered - sent < least) begin
        least = offered - sent;
      end
    end
    return least;
  endfunction

  // Rise of err_valid for an error completion with nothing else in the
  // block, from its own response or from the transfer of the DMA read
  // request of its QP ahead of it, whichever gives the later cycle. It
  // reaches the arbiter 6 or 5 cycles after these, is held in the error
  // store for its first cycle there, and passes the error queue after its
  // grant.
  localparam int OFFER_AFTER_RESPONSE = 10;
  localparam int OFFER_AFTER_DMA      = 9;

  function automatic string after_sent(longint offset);
    if (offset < 0) begin
      return $sformatf("T-%0d", -offset);
    end
    return $sformatf("T+%0d", offset);
  endfunction

  // One QP alone in the block: a translated request, then a faulted one
  // answered a delay after it, with dma_ready low for stall cycles from
  // the start
  task automatic stall_offer(int slice, int unsigned delay, int unsigned stall);
    rob_request chain [$];
    bit [9:0]   qp;
    longint     sent;
    longint     offered;
    longint     expected;
    string      label;

    drain();
    err_offer_cycle.delete();
    dma_sent_cycle.delete();
    offer_watch_on = 1'b1;
    set_readies(100, stall == 0 ? 100 : 0, 100);
    qp = fresh_qp(slice);
    hold_and_post(qp, 2, chain);
    answer(chain, 0);
    wait_cycles(delay);
    answer(chain, 1, 1'b1);
    if (stall != 0) begin
      wait_cycles(stall);
      if (is_gone(chain[0]) || is_gone(chain[1])) begin
        report_error($sformatf("dma_stall: QP %0d left with dma_ready low", qp));
      end
      set_readies(100, 100, 100);
    end
    wait_released(chain[0], 400);
    wait_released(chain[1], 400);
    offer_watch_on = 1'b0;

    label = $sformatf("QP %0d alone, fault %0d cycles after the translated request, dma_ready low for %0d cycles", qp, delay, stall);
    if (!dma_sent_cycle.exists(plan_key(qp, chain[0].seq)) || !err_offer_cycle.exists(plan_key(qp, chain[1].seq))) begin
      report_error($sformatf("dma_stall: %s, DMA read request or error completion not seen", label));
    end else begin
      sent     = dma_sent_cycle[plan_key(qp, chain[0].seq)];
      offered  = err_offer_cycle[plan_key(qp, chain[1].seq)];
      expected = sent + OFFER_AFTER_DMA;
      if (chain[1].response_cycle + OFFER_AFTER_RESPONSE > expected) begin
        expected = chain[1].response_cycle + OFFER_AFTER_RESPONSE;
      end
      $display("dma_stall: %s, DMA read request sent in cycle T = %0d, fault response in %s, err_valid in %s (expected %s)",
               label, sent, after_sent(chain[1].response_cycle - sent), after_sent(offered - sent), after_sent(expected - sent));
      void'(offered_after_dma(chain, label));
      if (offered != expected) begin
        report_error($sformatf("dma_stall: %s, error completion of %s offered in %s, expected %s",
                               label, chain[1].name(), after_sent(offered - sent), after_sent(expected - sent)));
      end
    end
    drain();
    ring_clear(qp, 1'b1);
  endtask

  // Two translated requests of a QP wait at the DMA output behind dma_ready
  // low, and the QP holds nothing else when a faulted request of it is
  // accepted. Its error completion must follow the later DMA read request
  // by the offer time above, whichever earlier request leaves first. One
  // DMA read request of another QP leaves before each trial, so the pair
  // steps through the slice's records of DMA read requests not yet sent.
  localparam int PARKED_FAULT_TRIALS = 10;

  task automatic parked_fault(int slice);
    rob_request  chain [$];
    rob_request  spacer;
    rob_request  faulted;
    bit [9:0]    qp;
    longint      sent;
    longint      offered;
    longint      expected;
    int unsigned misses;
    string       label;

    drain();
    err_offer_cycle.delete();
    dma_sent_cycle.delete();
    offer_watch_on = 1'b1;
    misses         = 0;
    for (int trial = 0; trial < PARKED_FAULT_TRIALS; trial++) begin
      set_readies(100, 100, 100);
      post_answered(fresh_qp(slice), 1'b0, spacer);
      wait_released(spacer, PARKED_WAIT);

      // Both translated requests picked, then the faulted one appended
      set_readies(100, 0, 100);
      qp = fresh_qp(slice);
      hold_and_post(qp, 2, chain);
      answer(chain, 0);
      answer(chain, 1);
      wait_cycles(30);
      hold_qp[qp] = 1'b0;
      post_answered(qp, 1'b1, faulted);
      chain.push_back(faulted);
      wait_cycles(20);
      foreach (chain[i]) begin
        if (is_gone(chain[i])) begin
          report_error($sformatf("parked fault: %s left with dma_ready low", chain[i].name()));
        end
      end

      set_readies(100, 100, 100);
      foreach (chain[i]) begin
        wait_released(chain[i], PARKED_WAIT);
      end
      label = $sformatf("parked fault: QP %0d (entries %0d, %0d, %0d)", qp, chain[0].tag[7:0], chain[1].tag[7:0], faulted.tag[7:0]);
      if (!dma_sent_cycle.exists(plan_key(qp, chain[1].seq)) || !err_offer_cycle.exists(plan_key(qp, faulted.seq))) begin
        misses++;
        report_error($sformatf("%s, DMA read request of %s or error completion of %s not seen", label, chain[1].name(), faulted.name()));
      end else begin
        sent     = dma_sent_cycle[plan_key(qp, chain[1].seq)];
        offered  = err_offer_cycle[plan_key(qp, faulted.seq)];
        expected = sent + OFFER_AFTER_DMA;
        if (faulted.response_cycle + OFFER_AFTER_RESPONSE > expected) begin
          expected = faulted.response_cycle + OFFER_AFTER_RESPONSE;
        end
        void'(offered_after_dma(chain, label));
        if (offered != expected) begin
          misses++;
          report_error($sformatf("%s, error completion of %s offered in %s after the DMA read request of %s, expected %s",
                                 label, faulted.name(), after_sent(offered - sent), chain[1].name(), after_sent(expected - sent)));
        end
      end
    end
    offer_watch_on = 1'b0;
    $display("parked fault: slice %0d, %0d trials, %0d error completions not offered as expected", slice, PARKED_FAULT_TRIALS, misses);
    drain();
  endtask

  // One QP alone in the slice. Its translated request a is picked and
  // held at the DMA output with dma_ready low, which leaves the flow empty
  // in the slice, and later requests of the QP are accepted a gap after
  // a's response. A first later request appended after a's DMA pick is
  // parked in a's record (specification, section 5.7). Each later request
  // is answered a delay after its append, with the fault pattern giving
  // the faulted ones, and dma_ready rises a number of cycles after the
  // last response. Every request must then leave in order, a first.
  localparam int APPEND_AFTER_ACCEPT = 6;

  task automatic parked_append(int slice, int unsigned gap, int unsigned later, bit [7:0] faults,
                               int unsigned delay, int unsigned rise, ref int unsigned misses, output longint offset);
    rob_request chain [$];
    rob_request first [$];
    bit [9:0]   qp;
    bit [15:0]  seq;
    longint     response;
    longint     accepted;
    longint     sent;
    string      label;

    drain();
    err_offer_cycle.delete();
    dma_offer_cycle.delete();
    dma_sent_cycle.delete();
    offer_watch_on = 1'b1;
    set_readies(100, 0, 100);
    qp = fresh_qp(slice);
    hold_and_post(qp, 1, first);
    answer(first, 0);
    response = first[0].response_cycle;

    // Later requests accepted from the gap on, each answered a delay after
    // its append
    while (cycle < response + gap - 2) begin
      @(negedge clk);
    end
    seq = model.next_seq[qp];
    post(qp, later);
    chain.delete();
    chain.push_back(first[0]);
    for (int i = 0; i < later; i++) begin
      rob_request request;
      wait_issued(qp, seq + 16'(i), request);
      chain.push_back(request);
    end
    accepted = chain[1].accept_cycle;
    offset   = accepted - response;
    for (int i = 1; i <= later; i++) begin
      while (cycle < chain[i].accept_cycle + APPEND_AFTER_ACCEPT + delay) begin
        @(negedge clk);
      end
      answer(chain, i, faults[(i - 1) % 8]);
    end
    label = $sformatf("parked append: slice %0d, QP %0d, %0d later requests (faults %b) accepted %0d cycles after the first one's response, answered %0d cycles after their append, dma_ready up %0d cycles later",
                      slice, qp, later, faults, accepted - response, delay, rise);
    wait_cycles(rise);
    if (!dma_offer_cycle.exists(plan_key(qp, chain[0].seq))) begin
      report_error($sformatf("%s: %s not offered on dma_valid", label, chain[0].name()));
    end
    foreach (chain[i]) begin
      if (is_gone(chain[i])) begin
        report_error($sformatf("%s: %s left with dma_ready low", label, chain[i].name()));
      end
    end

    // Every request leaves in order once dma_ready rises
    set_readies(100, 100, 100);
    hold_qp[qp] = 1'b0;
    foreach (chain[i]) begin
      wait_released(chain[i], PARKED_WAIT);
      if (!is_gone(chain[i])) begin
        misses++;
      end
    end
    offer_watch_on = 1'b0;
    if (!dma_sent_cycle.exists(plan_key(qp, chain[0].seq))) begin
      report_error($sformatf("%s: DMA read request of %s not seen", label, chain[0].name()));
    end else begin
      sent = dma_sent_cycle[plan_key(qp, chain[0].seq)];
      for (int i = 1; i < chain.size(); i++) begin
        if (dma_sent_cycle.exists(plan_key(qp, chain[i].seq)) && dma_sent_cycle[plan_key(qp, chain[i].seq)] <= sent) begin
          report_error($sformatf("%s: DMA read request of %s sent before that of %s", label, chain[i].name(), chain[0].name()));
        end
      end
    end
    void'(offered_after_dma(chain, label));
    drain();
    ring_clear(qp, 1'b1);
  endtask

  // One later request, translated or faulted, accepted in each cycle from
  // a's response to past its DMA pick, in every slice, then chains of
  // later requests with faults among them
  task automatic parked_appends();
    int unsigned misses;
    longint      offset;
    longint      least;
    longint      most;

    misses = 0;
    least  = -1;
    most   = -1;
    for (int gap = 0; gap <= 46; gap++) begin
      parked_append(gap % SLICES, gap, 1, 8'(gap % 2), gap % 9, 10 + gap % 21, misses, offset);
      if (least < 0 || offset < least) begin
        least = offset;
      end
      if (offset > most) begin
        most = offset;
      end
    end
    parked_append(1, 20, 3, 8'b000, 4, 20, misses, offset);
    parked_append(2, 26, 3, 8'b010, 2, 15, misses, offset);
    parked_append(3, 33, 4, 8'b1000, 6, 25, misses, offset);
    parked_append(0, 16, 5, 8'b00101, 1, 12, misses, offset);
    $display("parked append: later requests accepted %0d to %0d cycles after the first one's response, %0d requests not released within %0d cycles of dma_ready rising",
             least, most, misses, PARKED_WAIT);
  endtask

  // Limit from the rise of dma_ready to the last held release of a case
  localparam int HELD_DRAIN_LIMIT = 200;

  // Held QPs of one slice, each with a translated request and then faulted
  // ones, so that every error completion waits for its own QP's DMA read
  // request. A faulted request of a fresh QP must still leave within the
  // limit with dma_ready low, and once dma_ready rises every held
  // completion leaves after its own QP's DMA read request, which the
  // scoreboard checks.
  task automatic stall_held(int slice, int held, int faults, int fresh_slice);
    rob_request chain [$];
    rob_request waiting [$];
    rob_request faulted;
    bit [9:0]   qps [$];
    bit [9:0]   qp;
    int unsigned waited;
    int unsigned left;
    longint     least;

    err_offer_cycle.delete();
    dma_sent_cycle.delete();
    offer_watch_on = 1'b1;
    set_readies(100, 0, 100);
    for (int i = 0; i < held; i++) begin
      qp = fresh_qp(slice);
      qps.push_back(qp);
      hold_and_post(qp, 1 + faults, chain);
      answer(chain, 0);
      for (int k = 1; k <= faults; k++) begin
        answer(chain, k, 1'b1);
      end
      foreach (chain[k]) begin
        waiting.push_back(chain[k]);
      end
    end
    wait_cycles(60);
    qp = fresh_qp(fresh_slice);
    post_answered(qp, 1'b1, faulted);
    error_leaves(faulted, $sformatf("slice %0d, held QPs: %0d with %0d faults each, fresh QP in slice %0d",
                                    slice, held, faults, fresh_slice));
    wait_cycles(100);
    foreach (waiting[i]) begin
      if (is_gone(waiting[i])) begin
        report_error($sformatf("dma_stall: %s of a held QP left with dma_ready low", waiting[i].name()));
      end
    end

    // Held releases once dma_ready rises
    foreach (qps[i]) begin
      hold_qp[qps[i]] = 1'b0;
    end
    set_readies(100, 100, 100);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      left = 0;
      foreach (waiting[i]) begin
        left += !is_gone(waiting[i]);
      end
    end while (left != 0 && waited < HELD_DRAIN_LIMIT);
    if (left != 0) begin
      report_error($sformatf("dma_stall: %0d of %0d held releases of slice %0d not out within %0d cycles of dma_ready rising",
                             left, waiting.size(), slice, HELD_DRAIN_LIMIT));
    end
    offer_watch_on = 1'b0;
    least = offered_after_dma(waiting, $sformatf("slice %0d, held QPs: %0d with %0d faults each", slice, held, faults));
    $display("dma_stall: slice %0d, held QPs: %0d with %0d faults each, error completions offered at least %0d cycles after their QP's DMA read request",
             slice, held, faults, least);
    drain();
    foreach (qps[i]) begin
      ring_clear(qps[i], 1'b1);
    end
    ring_clear(qp, 1'b1);
  endtask

  task automatic test_dma_stall();
    int counts [6] = '{0, 1, 2, 3, 6, 12};
    int slice;

    lat_min = 2;
    lat_max = 6;
    slice   = 0;
    for (int prefill = 0; prefill < 2; prefill++) begin
      foreach (counts[i]) begin
        stall_case(slice, counts[i], prefill[0]);
        slice = (slice + 1) % SLICES;
      end
    end
    stall_order_before(1, 0);
    stall_order_before(2, 3);
    stall_order_before(3, 8);
    stall_order_after(0, 1'b0);
    stall_order_after(2, 1'b1);
    stall_order_after(1, 2);

    // Offer of an error completion behind its QP's DMA read request, held
    // by dma_ready, then with its own response before and after that
    // request's transfer
    for (int s = 0; s < SLICES; s++) begin
      stall_offer(s, 0, 40);
    end
    stall_offer(1, 5, 40);
    for (int delay = 0; delay <= 10; delay++) begin
      stall_offer(2, delay, 0);
    end

    // Two held QPs in every slice, then one QP with two faults, more held
    // QPs, and the fresh QP in another slice
    for (int s = 0; s < SLICES; s++) begin
      stall_held(s, 2, 1, s);
    end
    stall_held(1, 1, 2, 1);
    stall_held(2, 3, 1, 2);
    stall_held(3, 6, 1, 3);
    stall_held(0, 4, 2, 0);
    stall_held(2, 2, 1, 3);
    stall_held(3, 6, 2, 0);
  endtask

  // ========================================================================
  // Run: back-pressure on every output
  // ========================================================================

  task automatic test_backpressure();
    longint accepted_before;
    longint issued_before;

    gen_hot = '{10'd3, 10'd4, 10'd5, 10'd6, 10'd100, 10'd101, 10'd102, 10'd103,
                10'd500, 10'd501, 10'd502, 10'd503, 10'd900, 10'd901, 10'd902, 10'd903};
    fault_pct = 4;
    lat_min   = 1;
    lat_max   = 30;
    start_traffic(GEN_MIX, 32'hFFFF_FFFF);

    // Random ready in every cycle (DR-11)
    set_readies(50, 50, 50);
    wr_valid_pct = 80;
    wait_cycles(4000);

    // Translation requests stalled for longer than 1,000 cycles (DR-5)
    set_readies(0, 70, 70);
    wr_valid_pct    = 100;
    wait_cycles(2);
    accepted_before = accept_count;
    issued_before   = req_count;
    wait_cycles(1500);
    $display("xlt_req_ready low: %0d accepted, %0d translation requests during the stall", accept_count - accepted_before, req_count - issued_before);
    if (req_count != issued_before) begin
      report_error("translation request transferred with xlt_req_ready low");
    end
    set_readies(100, 70, 70);
    wait_cycles(1500);

    // Long stalls of each release output
    set_readies(60, 0, 100);
    wait_cycles(1500);
    set_readies(60, 100, 0);
    wait_cycles(1500);
    set_readies(30, 30, 30);
    gen_burst_pct = 30;
    wait_cycles(3000);
    gen_burst_pct = 0;
    gen_on        = 1'b0;
    fault_pct     = 0;
  endtask

  // ========================================================================
  // Run: core resets (DR-6, DR-7)
  // ========================================================================

  task automatic test_core_reset();
    rob_request      stale_request;
    rob_request      request;
    rob_ring_command command;
    bit [127:0]      stale;
    bit [127:0]      first_work;
    bit [31:0]       value;
    bit [9:0]        qp;
    bit [9:0]        last_rows [$];
    int unsigned     lengths [4];

    fault_pct = 3;
    miss_pct  = 2;
    miss_min  = 50;
    miss_max  = 400;
    set_readies(80, 80, 80);
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < SLICES; lane++) begin
        last_rows.push_back({1'(half), 7'd127, 2'(lane)});
      end
    end
    foreach (last_rows[i]) begin
      post(last_rows[i], 2);
    end
    start_traffic(GEN_SWEEP, 32'hFFFF_FFFF);
    wait_cycles(1500);

    // Reset of minimum length in mid-traffic, stale response after it (DR-6)
    stale_request = null;
    while (stale_request == null) begin
      @(negedge clk);
      foreach (pending[i]) begin
        if (pending[i].due > cycle + 40) begin
          stale_request = pending[i];
        end
      end
    end
    qp = {stale_request.qp[9:2], stale_request.qp[1:0] + 2'd1};
    gen_on = 1'b0;
    fork
      core_reset(16, 0.37);
    join_none
    while (!reset_wiped || !core_reset_seen) begin
      @(negedge clk);
    end
    wr_queue.delete();
    wr_cur     = 1'b0;
    first_work = make_work(qp);
    wr_queue.push_back(first_work);

    // QPs of the last row of the sequence sweep, right after wr_ready rises
    foreach (last_rows[i]) begin
      post(last_rows[i]);
    end
    post(qp, 20);
    stale = {rng64(), rng64()};
    stale[73:64] = stale_request.tag;
    stale[74]    = 1'b0;
    inject_queue.push_back(stale);
    wait_core_ready();
    wait_cycles(2);
    if (model.count[CNT_RSP_DROPPED] != 1) begin
      report_error($sformatf("stale response after the reset: model counted %0d drops", model.count[CNT_RSP_DROPPED]));
    end
    request = find_live(qp, 16'd0);
    if (request == null) begin
      report_error("work request held through the reset was not accepted");
    end else if (request.va != first_work[63:0]) begin
      report_error("work request held through the reset was not the first accepted");
    end
    wait_cycles(100);
    foreach (last_rows[i]) begin
      if (model.next_seq[last_rows[i]] == 16'd0) begin
        report_error($sformatf("QP %0d: no request accepted after the core reset", last_rows[i]));
      end
    end
    check_counters();

    // Clear during a long core reset: not taken, the repeat takes effect (DR-7)
    start_traffic(GEN_SWEEP, 32'hFFFF_FFFF);
    wait_cycles(500);
    fork
      core_reset(100, 0.61);
    join_none
    wait_cycles(60);
    ring_read(ADDR_STATUS, value);
    if (value[0] != 1'b0) begin
      report_error($sformatf("STATUS %h read during the core reset", value));
    end
    ring_retry_gap = 32'h7FFF_FFFF;
    command = new(1'b1, ADDR_FLOW_CLEAR, 32'd77);
    ring_queue.push_back(command);
    while (!command.first_seen) begin
      @(negedge ring_clk);
    end
    if (command.first_status != FRAME_RETRY) begin
      report_error($sformatf("clear during the core reset returned status %0d, expected 2", command.first_status));
    end
    wait_core_ready();
    qp_blocked[77] = 1'b1;
    fault_plan[plan_key(10'd77, 16'd0)] = 1'b1;
    post(10'd77, 1);
    wait_issued(10'd77, 16'd0, request);
    wait_released(request);
    if (!model.in_error[77]) begin
      report_error("QP 77 not in error after its fault");
    end
    ring_retry_gap = 1;
    ring_gap       = 0;
    while (!command.done) begin
      @(negedge ring_clk);
    end
    if (command.status != FRAME_DONE) begin
      report_error($sformatf("repeated clear ended with status %0d", command.status));
    end
    wait_ring_idle();
    model.clear_result(10'd77, 1'b1, $realtime);
    post(10'd77, 3);
    wait_issued(10'd77, 16'd3, request);
    wait_released(request);
    qp_blocked[77] = 1'b0;
    $display("clear during reset: first status %0d, taken after %0d repeats", command.first_status, command.retries);

    // Resets of several lengths and phases in mid-traffic
    lengths = '{16, 17, 23, 40};
    foreach (lengths[i]) begin
      wait_cycles(rng_range(300, 900));
      core_reset(lengths[i], real'(rng_range(5, 95)) / 100.0);
      wait_core_ready();
    end
    wait_cycles(500);
    gen_on = 1'b0;

    // E192's runs only, so that the runs of A0, A1 and B0 stay as
    // released: every entry of every slice in use at a core reset, then
    // every entry free again after it
    if (revision_e192) begin
      fault_pct = 0;
      drain();
      fill_block("before a reset", 1'b0);
      fork
        core_reset(16, 0.5);
      join_none
      while (!reset_wiped || !core_reset_seen) begin
        @(negedge clk);
      end
      wr_queue.delete();
      wr_cur = 1'b0;
      wait_core_ready();
      wait_cycles(2);
      fill_block("after a reset", 1'b0);
      unhold_block();
    end
  endtask

  // ========================================================================
  // Run: ring reset, both resets, resets across a clear in flight
  // ========================================================================

  task automatic fault_drained(bit [9:0] qp);
    rob_request request;
    bit [15:0]  seq;
    seq = model.next_seq[qp];
    fault_plan[plan_key(qp, seq)] = 1'b1;
    post(qp, 1);
    wait_issued(qp, seq, request);
    wait_released(request);
  endtask

  task automatic post_released(bit [9:0] qp);
    rob_request request;
    bit [15:0]  seq;
    seq = model.next_seq[qp];
    post(qp, 1);
    wait_issued(qp, seq, request);
    wait_released(request);
  endtask

  task automatic test_ring_reset();
    int unsigned     taken_first;
    rob_ring_command command;
    rob_request      chain [$];
    bit [31:0]       value;
    bit [9:0]        qp;

    fault_pct = 2;
    set_readies(90, 90, 90);
    gen_hot = '{10'd7, 10'd8, 10'd9, 10'd10, 10'd200, 10'd201, 10'd202, 10'd203,
                10'd600, 10'd601, 10'd602, 10'd603, 10'd1000, 10'd1001, 10'd1002, 10'd1003};
    start_traffic(GEN_MIX, 32'hFFFF_FFFF);
    wait_cycles(500);

    // Ring reset alone, minimum and longer, with a frame in every slot
    ring_noise_pct = 100;
    ring_reset(8, 0.3);
    wait_ring(20);
    ring_reset(8, 0.8);
    ring_read(ADDR_ID, value);
    ring_reset(13, 0.5);
    wait_ring_idle();
    ring_noise_pct = 30;

    // Ring reset across a clear in flight, at every ring cycle of it
    taken_first = 0;
    qp = 10'd321;
    qp_blocked[qp]  = 1'b1;
    qp_blocked[322] = 1'b1;
    for (int offset = 0; offset < 12; offset++) begin
      fault_drained(qp);
      command = new(1'b1, ADDR_FLOW_CLEAR, {22'd0, qp});
      ring_queue.push_back(command);
      while (command.attempts == 0) begin
        @(negedge ring_clk);
      end
      repeat (offset) @(negedge ring_clk);
      ring_reset(8, 0.4);
      while (!command.done) begin
        @(negedge ring_clk);
      end
      wait_ring_idle();
      ring_clear(qp, 1'b1);
      post_released(qp);
    end

    // Core reset across a clear in flight, at every core cycle of it
    for (int offset = 0; offset < 48; offset++) begin
      fault_drained(qp);
      command = new(1'b1, ADDR_FLOW_CLEAR, {22'd0, qp});
      ring_queue.push_back(command);
      while (command.attempts == 0) begin
        @(negedge ring_clk);
      end
      wait_cycles(offset);
      core_reset(16, 0.5);
      while (!command.done) begin
        @(negedge ring_clk);
      end
      if (command.retries == 0) begin
        taken_first++;
      end
      wait_core_ready();
      wait_ring_idle();

      // The crossing works again: an ignored clear is counted
      hold_and_post(10'd322, 1, chain);
      ring_clear(10'd322, 1'b0);
      hold_qp[322] = 1'b0;
      respond_now(chain[0]);
      wait_released(chain[0]);
      if (offset % 8 == 7) begin
        check_counters();
      end
    end
    $display("core reset across a clear: %0d of 48 clears taken at once, the rest repeated", taken_first);

    // Clear sent just after the core reset starts, while the ring may still
    // see the core ready
    taken_first = 0;
    for (int offset = 0; offset < 12; offset++) begin
      fault_drained(qp);
      command = new(1'b1, ADDR_FLOW_CLEAR, {22'd0, qp});
      fork
        core_reset(16, 0.5);
      join_none
      wait_cycles(offset + 1);
      ring_queue.push_back(command);
      while (!command.done) begin
        @(negedge ring_clk);
      end
      if (command.retries == 0) begin
        taken_first++;
      end
      wait_core_ready();
      wait_ring_idle();
      hold_and_post(10'd322, 1, chain);
      ring_clear(10'd322, 1'b0);
      hold_qp[322] = 1'b0;
      respond_now(chain[0]);
      wait_released(chain[0]);
    end
    check_counters();
    $display("clear just after the core reset starts: %0d of 12 taken at once, the rest repeated", taken_first);
    qp_blocked[322] = 1'b0;

    // Both resets together: both at minimum length (core released first),
    // released about together, and the ring released first
    for (int order = 0; order < 3; order++) begin
      wait_cycles(rng_range(200, 600));
      ring_noise_pct = 100;
      fork
        core_reset(order == 0 ? 16 : (order == 1 ? 34 : 60), 0.3);
        ring_reset(8, 0.6);
      join
      ring_noise_pct = 30;
      wait_core_ready();
      wait_ring_idle();
      fault_drained(qp);
      ring_clear(qp, 1'b1);
    end
    qp_blocked[qp] = 1'b0;
    wait_cycles(300);
    gen_on = 1'b0;
  endtask

  // ========================================================================
  // Run: head held past a quarter of the age range (DR-8)
  // ========================================================================

  // Younger heads of the other slices queue behind dma_ready low, then the
  // old head is answered and must be granted first
  task automatic age_contend(rob_request held);
    int position;
    set_readies(100, 0, 100);
    for (int i = 0; i < 24; i++) begin
      post(10'(64 + i * 4 + 1 + (i % 3)), 2);
    end
    wait_input_idle();
    wait_cycles(200);
    trace_qp.delete();
    trace_seq.delete();
    trace_cycle.delete();
    trace_on = 1'b1;
    respond_now(held);
    wait_cycles(60);
    set_readies(100, 100, 100);
    wait_released(held);
    while (model.live_total > 1 || !input_idle()) begin
      @(negedge clk);
    end
    trace_on = 1'b0;
    position = -1;
    foreach (trace_qp[i]) begin
      if (trace_qp[i] == held.qp && trace_seq[i] == held.seq && position < 0) begin
        position = i;
      end
    end
    $display("age: QP %0d seq %0d left as release %0d of %0d after dma_ready rose", held.qp, held.seq, position, trace_qp.size());
    if (position < 0 || position > 3) begin
      report_error($sformatf("old head of QP %0d granted as release %0d, after younger heads", held.qp, position));
    end
  endtask

  // Heads of two slices settled at the arbiter behind dma_ready low, the
  // older one answered last; the older must be granted first
  task automatic age_pair(int old_slice, int young_slice);
    rob_request chain [$];
    rob_request plugs [$];
    rob_request older;
    rob_request younger;
    bit [9:0]   qp;
    bit [9:0]   old_qp;
    bit [9:0]   young_qp;
    int         old_position;
    int         young_position;

    set_readies(100, 0, 100);
    for (int s = 0; s < SLICES; s++) begin
      if (s != old_slice && s != young_slice) begin
        qp = {8'(100 + s), 2'(s)};
        hold_and_post(qp, 3, chain);
        foreach (chain[i]) begin
          plugs.push_back(chain[i]);
        end
      end
    end
    old_qp   = {8'(120 + rng_range(0, 7)), 2'(old_slice)};
    young_qp = {8'(130 + rng_range(0, 7)), 2'(young_slice)};
    hold_and_post(old_qp, 1, chain);
    older = chain[0];
    hold_and_post(young_qp, 1, chain);
    younger = chain[0];
    foreach (plugs[i]) begin
      respond_now(plugs[i]);
      hold_qp[plugs[i].qp] = 1'b0;
    end
    wait_cycles(30);
    respond_now(younger);
    hold_qp[young_qp] = 1'b0;
    wait_cycles(30);
    respond_now(older);
    hold_qp[old_qp] = 1'b0;
    wait_cycles(40);

    trace_qp.delete();
    trace_seq.delete();
    trace_cycle.delete();
    trace_on = 1'b1;
    set_readies(100, 100, 100);
    wait_released(older);
    wait_released(younger);
    trace_on = 1'b0;
    old_position   = -1;
    young_position = -1;
    foreach (trace_qp[i]) begin
      if (trace_qp[i] == older.qp && trace_seq[i] == older.seq) begin
        old_position = i;
      end
      if (trace_qp[i] == younger.qp && trace_seq[i] == younger.seq) begin
        young_position = i;
      end
    end
    if (old_position < 0 || young_position < 0 || young_position < old_position) begin
      report_error($sformatf("age: %s (slice %0d) left as release %0d, after %s (slice %0d, accepted later) as release %0d, acceptance count %0d",
                             older.name(), old_slice, old_position, younger.name(), young_slice, young_position, model.accepted));
    end
  endtask

  function automatic int unsigned live_unheld();
    int unsigned total;
    total = 0;
    for (int q = 0; q < QPS; q++) begin
      if (!hold_qp[q]) begin
        total += model.live[q].size();
      end
    end
    return total;
  endfunction

  // List traffic in chunks, with a pair of heads compared after each
  task automatic age_traffic(int unsigned count);
    int unsigned chunk;
    int          pairs [8][2];
    pairs = '{'{3, 0}, '{2, 1}, '{3, 1}, '{1, 0}, '{0, 1}, '{3, 2}, '{2, 0}, '{0, 3}};
    while (count != 0) begin
      chunk = rng_range(1800, 2300);
      if (chunk > count) begin
        chunk = count;
      end
      start_traffic(GEN_LIST, chunk);
      wait_input_idle();
      while (live_unheld() != 0) begin
        @(negedge clk);
      end
      count = count - chunk;
      age_pair(pairs[age_pairs % 8][0], pairs[age_pairs % 8][1]);
      age_pairs++;
    end
  endtask

  // A head of young_slice is accepted a few requests before bit 14 of the
  // acceptance count toggles, after a head of old_slice, and both are
  // answered after the toggle. Each has waited one toggle only, far below
  // the clamp, so the older head must be granted first.
  localparam int QUARTER            = 16384;
  localparam int QUARTER_LEAD       = 12;
  localparam int QUARTER_AFTER      = 40;

  task automatic age_quarter(int old_slice, int young_slice);
    rob_request  chain [$];
    rob_request  heads [$];
    rob_request  plug;
    int unsigned gap;

    set_readies(100, 100, 100);
    gap = QUARTER - model.next_id % QUARTER;
    if (gap <= QUARTER_LEAD) begin
      gap += QUARTER;
    end
    age_wrap_traffic(gap - QUARTER_LEAD);
    hold_and_post(fresh_qp(old_slice), 1, chain);
    heads.push_back(chain[0]);
    hold_and_post(fresh_qp(young_slice), 1, chain);
    heads.push_back(chain[0]);
    age_wrap_traffic(QUARTER_AFTER);
    $display("age quarter: %s and %s accepted as requests %0d and %0d, bit 14 toggled at request %0d",
             heads[0].name(), heads[1].name(), heads[0].id, heads[1].id, (heads[1].id / QUARTER + 1) * QUARTER);

    // Both settled at the arbiter behind a full DMA output buffer, the
    // younger answered first
    set_readies(100, 0, 100);
    post_answered(fresh_qp(old_slice), 1'b0, plug);
    post_answered(fresh_qp(young_slice), 1'b0, plug);
    wait_cycles(30);
    for (int i = heads.size() - 1; i >= 0; i--) begin
      hold_qp[heads[i].qp] = 1'b0;
      respond_now(heads[i]);
      wait_answered(heads[i]);
      wait_cycles(10);
    end
    wait_cycles(40);
    age_grants(heads, "age quarter");
    drain();
  endtask

  // Heads of slices 0 and 2 are accepted a few requests before bit 14 of
  // the acceptance count toggles, after older DMA read requests of every
  // slice that wait behind dma_ready low. Both heads fault, and their error
  // completions reach the top while those DMA read requests drain, with
  // older ones of at least two slices settled at the arbiter in every
  // cycle. The toggle passes while all of them wait, so each head has
  // waited one toggle only, far below the clamp, and the older head must
  // be granted first. The traffic up to the toggle runs on QPs 5 and 6 and
  // counts towards their sequence wrap below. Delay moves the toggle by
  // cycles against the arrival of the completions, and the run takes two
  // toggles, one a cycle later than the other.
  localparam int STORE_BACKLOG_QPS = 3;
  localparam int STORE_BACKLOG     = 5;
  localparam int STORE_LEAD        = 5;
  localparam int STORE_MARGIN      = 200;

  task automatic age_store_quarter(int unsigned delay);
    rob_request  chain [$];
    rob_request  heads [$];
    rob_request  expected [$];
    rob_request  seen [$];
    bit [9:0]    fill_qp;
    int unsigned lead;
    int unsigned gap;

    lead = SLICES * STORE_BACKLOG_QPS * STORE_BACKLOG + 2 + STORE_LEAD;
    set_readies(100, 100, 100);
    gap = QUARTER - model.next_id % QUARTER;
    if (gap <= lead + 2 * STORE_MARGIN) begin
      gap += QUARTER;
    end
    age_traffic(gap - lead - STORE_MARGIN);
    gap = QUARTER - model.next_id % QUARTER;
    if (gap > lead) begin
      age_wrap_traffic(gap - lead);
    end

    // Older DMA read requests of every slice
    set_readies(100, 0, 100);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < STORE_BACKLOG_QPS; i++) begin
        post(fresh_qp(s), STORE_BACKLOG);
      end
    end
    wait_input_idle();
    wait_cycles(60);

    // Heads of slices 0 and 2, answered with faults after dma_ready rises
    hold_and_post(fresh_qp(0), 1, chain);
    heads.push_back(chain[0]);
    hold_and_post(fresh_qp(2), 1, chain);
    heads.push_back(chain[0]);
    if (QUARTER - model.next_id % QUARTER != STORE_LEAD) begin
      report_error($sformatf("age store: %0d requests before the toggle, expected %0d", QUARTER - model.next_id % QUARTER, STORE_LEAD));
    end
    fill_qp = fresh_qp(3);
    hold_qp[fill_qp] = 1'b1;
    trace_qp.delete();
    trace_seq.delete();
    trace_cycle.delete();
    trace_on = 1'b1;
    set_readies(100, 100, 100);
    foreach (heads[i]) begin
      respond_now(heads[i], 1'b1);
      wait_answered(heads[i]);
    end
    wait_cycles(8 + delay);
    post(fill_qp, 2 * STORE_LEAD);
    foreach (heads[i]) begin
      wait_released(heads[i]);
    end
    trace_on = 1'b0;

    expected = heads;
    if (head_rank(heads[1]) > head_rank(heads[0])) begin
      expected = {heads[1], heads[0]};
    end
    foreach (trace_qp[t]) begin
      foreach (heads[i]) begin
        if (trace_qp[t] == heads[i].qp && trace_seq[t] == heads[i].seq) begin
          seen.push_back(heads[i]);
        end
      end
    end
    $display("age store: %0d DMA read requests ahead, toggle delayed by %0d, granted %s", SLICES * STORE_BACKLOG_QPS * STORE_BACKLOG, delay, heads_text(seen));
    if (seen.size() != 2 || seen[0] != expected[0] || seen[1] != expected[1]) begin
      report_error($sformatf("age store: granted %s, expected %s", heads_text(seen), heads_text(expected)));
    end
    drain();
  endtask

  task automatic test_age();
    rob_request chain [$];
    rob_request held [2];

    lat_min = 2;
    lat_max = 6;
    hold_and_post(10'd0, 1, chain);
    held[0] = chain[0];
    hold_and_post(10'd8, 1, chain);
    held[1] = chain[0];
    qp_blocked[0] = 1'b1;
    qp_blocked[8] = 1'b1;

    // Two QPs carry the traffic, so that their sequence numbers wrap later
    gen_list.delete();
    gen_list.push_back(10'd5);
    gen_list.push_back(10'd6);

    // Past a quarter of the age range, then past half of it
    age_traffic(age_count / 2);
    while (model.live_total > 2) begin
      @(negedge clk);
    end
    $display("age: %0d requests accepted while QP 8 waited", model.accepted - 2);
    age_contend(held[1]);
    age_traffic(age_count - age_count / 2);
    while (model.live_total > 1) begin
      @(negedge clk);
    end
    $display("age: %0d requests accepted while QP 0 waited", model.accepted - 1);
    age_contend(held[0]);
    hold_qp[0]    = 1'b0;
    hold_qp[8]    = 1'b0;
    qp_blocked[0] = 1'b0;
    qp_blocked[8] = 1'b0;

    // Heads across one quarter of the acceptance count
    age_quarter(1, 0);
    age_quarter(0, 3);
    age_store_quarter(0);
    age_store_quarter(1);

    // Sequence numbers wrap from 65,535 to 0
    if (!wrap_run) begin
      return;
    end
    age_traffic(2 * 65536 + 2000 - model.accepted_qp[5] - model.accepted_qp[6]);
    drain();
    $display("sequence: %0d requests of QP 5 and %0d of QP 6 accepted", model.accepted_qp[5], model.accepted_qp[6]);
    if (model.accepted_qp[5] <= 65536 || model.accepted_qp[6] <= 65536) begin
      report_error("sequence numbers of QPs 5 and 6 did not wrap");
    end
  endtask

  // ========================================================================
  // Run: heads that waited for more than the age counter's range
  // ========================================================================

  localparam int AGE_CLAMP = 16384;

  // Rank by the rule of the interface datasheet, section 4.2: the oldest
  // head first, heads older than the clamp equal, ties to the lower slice
  function automatic longint head_rank(rob_request request);
    longint distance;
    distance = model.next_id - request.id - 1;
    if (distance > AGE_CLAMP) begin
      distance = AGE_CLAMP;
    end
    return distance * SLICES + (SLICES - 1 - request.qp[1:0]);
  endfunction

  function automatic string heads_text(rob_request heads [$]);
    string text;
    text = "";
    foreach (heads[i]) begin
      if (i != 0) begin
        text = {text, ", "};
      end
      text = {text, $sformatf("%s (slice %0d, %0d accepted after it)", heads[i].name(), heads[i].qp[1:0], model.next_id - heads[i].id - 1)};
    end
    return text;
  endfunction

  // Heads settled at the arbiter behind dma_ready low, granted once it rises
  task automatic age_grants(rob_request heads [$], string label);
    rob_request expected [$];
    rob_request seen [$];
    rob_request swap;
    int         position [$];
    int         held;
    bit         match;

    expected = heads;
    for (int i = 1; i < expected.size(); i++) begin
      for (int j = i; j > 0 && head_rank(expected[j]) > head_rank(expected[j - 1]); j--) begin
        swap            = expected[j];
        expected[j]     = expected[j - 1];
        expected[j - 1] = swap;
      end
    end

    trace_qp.delete();
    trace_seq.delete();
    trace_cycle.delete();
    trace_on = 1'b1;
    set_readies(100, 100, 100);
    foreach (heads[i]) begin
      wait_released(heads[i]);
    end
    trace_on = 1'b0;

    foreach (trace_qp[t]) begin
      foreach (heads[i]) begin
        if (trace_qp[t] == heads[i].qp && trace_seq[t] == heads[i].seq) begin
          seen.push_back(heads[i]);
        end
      end
    end
    match = seen.size() == expected.size();
    foreach (seen[i]) begin
      if (match && seen[i] != expected[i]) begin
        match = 1'b0;
      end
    end
    $display("%s: granted %s", label, heads_text(seen));
    if (!match) begin
      report_error($sformatf("%s: granted %s, expected %s", label, heads_text(seen), heads_text(expected)));
    end
  endtask

  // Traffic on the QPs of gen_list, waited until all of it has left
  task automatic age_wrap_traffic(int unsigned count);
    int unsigned left;
    start_traffic(GEN_LIST, count);
    wait_input_idle(count + 200000);
    do begin
      @(negedge clk);
      left = 0;
      foreach (gen_list[i]) begin
        left += model.live[gen_list[i]].size();
      end
    end while (left != 0);
  endtask

  // A waits for its response while gaps[0] more requests pass, then B,
  // gaps[1] more, C, gaps[2] more and D, each in its slice of the list
  task automatic age_miss_order(int slices [4], int gaps [3], string label);
    rob_request chain [$];
    rob_request heads [$];
    rob_request plug;

    set_readies(100, 100, 100);
    gen_list.delete();
    for (int s = 0; s < SLICES; s++) begin
      gen_list.push_back(fresh_qp(s));
      gen_list.push_back(fresh_qp(s));
    end
    foreach (slices[i]) begin
      hold_and_post(fresh_qp(slices[i]), 1, chain);
      heads.push_back(chain[0]);
      if (i < 3) begin
        age_wrap_traffic(gaps[i]);
      end
    end

    // Two DMA read requests fill the DMA output buffer, then the heads
    // are answered youngest first
    set_readies(100, 0, 100);
    post_answered(fresh_qp(0), 1'b0, plug);
    post_answered(fresh_qp(1), 1'b0, plug);
    wait_cycles(30);
    for (int i = heads.size() - 1; i >= 0; i--) begin
      hold_qp[heads[i].qp] = 1'b0;
      respond_now(heads[i]);
      wait_answered(heads[i]);
    end
    wait_cycles(40);
    age_grants(heads, label);
    drain();
  endtask

  // The case of the defect: A waits for its response while 65,000 more
  // requests pass, then B, 1,000 more, C, 5 more and D; only A is older
  // than the clamp, so the order is A, B, C, D
  task automatic age_wrap_miss();
    age_miss_order('{0, 1, 3, 2}, '{65000, 1000, 5}, "age_wrap: A held by a translation miss");
  endtask

  // Two heads older than the clamp rank as equal, so the lower slice goes
  // first although its head was accepted later; the order is F, E, G, H
  task automatic age_wrap_tie();
    rob_request chain [$];
    rob_request heads [$];
    rob_request plug;
    int         slices [4] = '{3, 1, 0, 2};
    int         gaps [4]   = '{0, 17000, 5, 0};

    set_readies(100, 100, 100);
    gen_list.delete();
    for (int s = 0; s < SLICES; s++) begin
      gen_list.push_back(fresh_qp(s));
      gen_list.push_back(fresh_qp(s));
    end
    foreach (slices[i]) begin
      hold_and_post(fresh_qp(slices[i]), 1, chain);
      heads.push_back(chain[0]);
      if (gaps[i] != 0) begin
        age_wrap_traffic(gaps[i]);
      end
    end
    set_readies(100, 0, 100);
    post_answered(fresh_qp(0), 1'b0, plug);
    post_answered(fresh_qp(1), 1'b0, plug);
    wait_cycles(30);
    for (int i = heads.size() - 1; i >= 0; i--) begin
      hold_qp[heads[i].qp] = 1'b0;
      respond_now(heads[i]);
      wait_answered(heads[i]);
    end
    wait_cycles(40);
    age_grants(heads, "age_wrap: E and F beyond the clamp");
    drain();
  endtask

  // A reaches the arbiter with dma_ready low and waits there while error
  // completions of 65,000 more requests of other slices leave, then B,
  // 1,000 more, C, 5 more and D as in the case above
  task automatic age_wrap_top();
    rob_request chain [$];
    rob_request heads [$];
    rob_request request;
    bit [9:0]   qp;
    bit [9:0]   faulty [$];
    int         slices [3] = '{1, 3, 2};
    int         gaps [3]   = '{65000, 1000, 5};

    set_readies(100, 0, 100);
    post_answered(fresh_qp(2), 1'b0, request);
    post_answered(fresh_qp(2), 1'b0, request);
    wait_cycles(30);
    post_answered(fresh_qp(0), 1'b0, request);
    heads.push_back(request);
    wait_cycles(40);

    // Every request of the traffic leaves as an error completion
    gen_list.delete();
    for (int s = 1; s < SLICES; s++) begin
      for (int i = 0; i < 2; i++) begin
        qp = fresh_qp(s);
        fault_plan[plan_key(qp, model.next_seq[qp])] = 1'b1;
        gen_list.push_back(qp);
      end
    end
    age_wrap_traffic(gaps[0]);
    foreach (slices[i]) begin
      hold_and_post(fresh_qp(slices[i]), 1, chain);
      heads.push_back(chain[0]);
      if (i < 2) begin
        age_wrap_traffic(gaps[i + 1]);
      end
    end
    if (is_gone(heads[0])) begin
      report_error($sformatf("age_wrap: %s left with dma_ready low", heads[0].name()));
    end
    for (int i = heads.size() - 1; i >= 1; i--) begin
      hold_qp[heads[i].qp] = 1'b0;
      respond_now(heads[i]);
      wait_answered(heads[i]);
    end
    wait_cycles(40);
    age_grants(heads, "age_wrap: A waiting at the arbiter");
    drain();
    foreach (gen_list[i]) begin
      ring_clear(gen_list[i], 1'b1);
    end
  endtask

  task automatic test_age_wrap();
    lat_min = 2;
    lat_max = 6;
    age_wrap_miss();
    age_wrap_tie();
    age_wrap_top();
  endtask

  // ========================================================================
  // Run: head held by a miss beyond 2^24 acceptances, 2^20 in E192
  // ========================================================================

  // Requests that pass between A and B. A is granted 2^24 + 500
  // acceptances after its own (2^20 + 500 in E192), where a count kept
  // modulo that range would rank A between B and C.
  function automatic int unsigned age_long_count();
    return revision_e192 ? (1 << 20) - 510 : (1 << 24) - 510;
  endfunction

  // The traffic takes one request a cycle, answered at once, with every
  // output ready
  task automatic test_age_long();
    longint accepted_before;
    longint cycle_before;

    lat_min         = 1;
    lat_max         = 1;
    accepted_before = model.accepted;
    cycle_before    = cycle;
    age_miss_order('{3, 1, 0, 2}, '{age_long_count(), 1000, 5}, "age_long: A held by a translation miss");
    $display("age_long: %0d requests accepted in %0d cycles", model.accepted - accepted_before, cycle - cycle_before);
  endtask

  // ========================================================================
  // Run: append meeting the pick of a flow's tail (DR-2)
  // ========================================================================

  task automatic race_trial(bit [9:0] qp, int offset, int variant);
    rob_request chain [$];
    rob_request request;
    int unsigned count;

    // Variant 3 starts with two entries, the second answered first
    count = (variant == 3) ? 2 : 1;
    hold_and_post(qp, count, chain);
    if (variant == 3) begin
      answer(chain, 0);
      wait_cycles(10);
    end
    hold_qp[qp] = 1'b0;
    if (variant == 4) begin
      hold_qp[qp] = 1'b1;
    end
    if (offset < 0) begin
      post(qp, variant == 2 ? 2 : 1);
      wait_cycles(-offset);
      respond_now(chain[count - 1], variant == 1);
    end else begin
      respond_now(chain[count - 1], variant == 1);
      wait_cycles(offset);
      post(qp, variant == 2 ? 2 : 1);
    end
    if (variant == 4) begin
      wait_cycles(30);
      hold_qp[qp] = 1'b0;
      release_holds();
    end
    count = 0;
    while (!drained() && count < 2000) begin
      @(negedge clk);
      count++;
    end
    if (!drained()) begin
      report_error($sformatf("append race: QP %0d offset %0d variant %0d did not drain", qp, offset, variant));
      model.dump_live(6);
      drain(2000);
    end
  endtask

  task automatic test_race();
    bit [9:0] qp;
    lat_min = 1;
    lat_max = 1;
    for (int variant = 0; variant < 5; variant++) begin
      for (int offset = -16; offset <= 20; offset++) begin
        if (variant == 1) begin
          qp = 10'(512 + (offset + 16) * 4 + (offset & 3));
        end else begin
          qp = 10'(variant * 40 + (offset & 3) * 5);
        end
        race_trial(qp, offset, variant);
      end
    end
  endtask

  // ========================================================================
  // Run: every entry of each slice in use, pick order and error class
  // ========================================================================

  function automatic void shuffle_qps(ref bit [9:0] list [$]);
    bit [9:0]    swap;
    int unsigned other;
    for (int i = list.size() - 1; i > 0; i--) begin
      other       = rng_range(0, i);
      swap        = list[i];
      list[i]     = list[other];
      list[other] = swap;
    end
  endfunction

  // One request for each entry of the slice, each in a flow of its own,
  // answers held. The request after them for the same slice, and the one
  // behind it for another slice, must wait until an entry is released.
  task automatic fill_slice(int slice, ref rob_request by_entry [ENTRIES], output rob_request extra, output rob_request behind, output bit complete);
    bit [9:0]    flows [$];
    bit [15:0]   first [$];
    bit [9:0]    other;
    bit [15:0]   extra_seq;
    bit [15:0]   behind_seq;
    bit          used [ENTRIES];
    int unsigned upper;
    rob_request  request;

    for (int f = 0; f < FLOWS_PER_SLICE; f++) begin
      flows.push_back({8'(f), 2'(slice)});
    end
    shuffle_qps(flows);
    while (flows.size() > entries) begin
      void'(flows.pop_back());
    end
    other = {8'(rng_range(0, 255)), 2'(slice ^ 1)};
    foreach (flows[i]) begin
      hold_qp[flows[i]] = 1'b1;
      first.push_back(model.next_seq[flows[i]]);
      post(flows[i]);
    end
    hold_qp[other] = 1'b1;
    extra_seq  = model.next_seq[flows[0]] + 16'd1;
    behind_seq = model.next_seq[other];
    post(flows[0]);
    post(other);
    for (int i = 0; i < 4; i++) begin
      post(other);
    end

    complete = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      by_entry[e] = null;
      used[e]     = 1'b0;
    end
    foreach (flows[i]) begin
      wait_issued(flows[i], first[i], request);
      if (request != null) begin
        if (used[request.tag[7:0]]) begin
          report_error($sformatf("slice %0d: entry %0d given twice while both requests are held", slice, request.tag[7:0]));
        end
        used[request.tag[7:0]]     = 1'b1;
        by_entry[request.tag[7:0]] = request;
      end
    end

    // Full slice: its next request gets no entry, nothing overtakes it,
    // and acceptance stops
    wait_cycles(100);
    extra  = find_live(flows[0], extra_seq);
    behind = find_live(other, behind_seq);
    if (is_issued(extra) || is_issued(behind) || input_idle()) begin
      report_error($sformatf("slice %0d full: next request issued %0d, request for slice %0d behind it issued %0d, all requests accepted %0d",
                             slice, is_issued(extra), slice ^ 1, is_issued(behind), input_idle()));
    end
    upper = 0;
    for (int e = 128; e < ENTRIES; e++) begin
      upper += used[e];
    end
    $display("fill: slice %0d, %0d entries taken, %0d of them from entry 128 up", slice, flows.size(), upper);
    if (upper != entries - 128) begin
      report_error($sformatf("slice %0d full: %0d entries taken from entry 128 up, expected %0d", slice, upper, entries - 128));
    end
    for (int e = 0; e < entries; e++) begin
      if (by_entry[e] == null) begin
        report_error($sformatf("slice %0d full: entry %0d not used", slice, e));
        return;
      end
    end
    complete = 1'b1;
  endtask

  task automatic unfill_slice(int slice);
    bit [9:0] qp;
    wait_input_idle();
    for (int f = 0; f < FLOWS_PER_SLICE; f++) begin
      qp = {8'(f), 2'(slice)};
      hold_qp[qp] = 1'b0;
    end
    drain();
  endtask

  // Releases of one slice against the rotating order: the lowest eligible
  // entry above the last released one, else the lowest. Releases picked
  // before the stall come first, in the order of their lone answers.
  function automatic void check_rotation(int slice, int unsigned order [$], int unsigned early [$]);
    bit          remaining [ENTRIES];
    int          start;
    int unsigned last;
    int          expected;
    int unsigned faults;

    for (int e = 0; e < ENTRIES; e++) begin
      remaining[e] = 1'b0;
    end
    foreach (order[i]) begin
      remaining[order[i]] = 1'b1;
    end
    start = 0;
    while (start < early.size() && start < order.size() && order[start] == early[start]) begin
      remaining[order[start]] = 1'b0;
      start++;
    end
    if (start == 0 && order.size() != 0) begin
      remaining[order[0]] = 1'b0;
      start = 1;
    end
    faults = 0;
    for (int i = start; i < order.size(); i++) begin
      last     = order[i - 1];
      expected = -1;
      for (int e = last + 1; e < entries && expected < 0; e++) begin
        if (remaining[e]) begin
          expected = e;
        end
      end
      for (int e = 0; e <= last && expected < 0; e++) begin
        if (remaining[e]) begin
          expected = e;
        end
      end
      if (order[i] != expected) begin
        if (faults < 4) begin
          report_error($sformatf("slice %0d: release %0d is entry %0d after entry %0d, expected entry %0d", slice, i, order[i], last, expected));
        end
        faults++;
      end
      remaining[order[i]] = 1'b0;
    end
    $display("pick order: slice %0d, %0d releases, %0d before the stall, %0d out of order", slice, order.size(), start, faults);
  endfunction

  task automatic rotation_trial(int slice, int unsigned top_entry);
    rob_request  by_entry [ENTRIES];
    rob_request  extra;
    rob_request  behind;
    bit          complete;
    int unsigned early [$];
    int unsigned rest [$];
    int unsigned order [$];
    int unsigned swap;
    int unsigned other;
    rob_request  request;

    set_readies(100, 0, 100);
    fill_slice(slice, by_entry, extra, behind, complete);
    if (!complete) begin
      return;
    end

    // Answered alone, highest first, until the release credits run out
    for (int e = top_entry; e > int'(top_entry) - 24; e--) begin
      early.push_back(e);
      respond_now(by_entry[e]);
      while (!by_entry[e].responded) begin
        @(negedge clk);
      end
      wait_cycles(8);
    end
    for (int e = 0; e < entries; e++) begin
      if (e > top_entry || e <= int'(top_entry) - 24) begin
        rest.push_back(e);
      end
    end
    for (int i = rest.size() - 1; i > 0; i--) begin
      other       = rng_range(0, i);
      swap        = rest[i];
      rest[i]     = rest[other];
      rest[other] = swap;
    end
    foreach (rest[i]) begin
      respond_now(by_entry[rest[i]]);
      wait_cycles(rng_range(0, 1));
    end
    foreach (rest[i]) begin
      while (!by_entry[rest[i]].responded) begin
        @(negedge clk);
      end
    end
    wait_cycles(100);

    trace_qp.delete();
    trace_seq.delete();
    trace_cycle.delete();
    trace_on = 1'b1;
    set_readies(100, 100, 100);
    for (int e = 0; e < entries; e++) begin
      wait_released(by_entry[e]);
    end
    trace_on = 1'b0;
    foreach (trace_qp[i]) begin
      if (trace_qp[i][1:0] == 2'(slice)) begin
        for (int e = 0; e < entries; e++) begin
          if (by_entry[e].qp == trace_qp[i] && by_entry[e].seq == trace_seq[i]) begin
            order.push_back(e);
          end
        end
      end
    end
    check_rotation(slice, order, early);
    unfill_slice(slice);
  endtask

  // Error class carried with the pick: every entry answered alone, half of
  // them faulted, so that each pick goes through the lowest-entry search
  // (descending) or the search above the last pick (ascending)
  task automatic error_class_trial(int slice, bit descending, int unsigned fault_percent = 50);
    rob_request  by_entry [ENTRIES];
    rob_request  extra;
    rob_request  behind;
    bit          complete;
    int          e;

    set_readies(100, 100, descending ? 100 : 0);
    fill_slice(slice, by_entry, extra, behind, complete);
    if (!complete) begin
      return;
    end
    for (int step = 0; step < entries; step++) begin
      e = descending ? entries - 1 - step : step;
      respond_now(by_entry[e], rng_percent(fault_percent));
      while (!by_entry[e].responded) begin
        @(negedge clk);
      end
      wait_cycles(3);
    end

    // err_ready held low: DMA read requests of healthy QPs still leave
    if (!descending) begin
      wait_cycles(300);
      if (model.healthy_waiting() != 0) begin
        report_error($sformatf("slice %0d: %0d translated requests of healthy QPs held while err_ready is low", slice, model.healthy_waiting()));
      end
      set_readies(100, 100, 40);
    end
    unfill_slice(slice);
  endtask

  // Full slice with its next request waiting: entries are freed one at a
  // time, each the only free entry, and the waiting request must take it
  task automatic single_free_trial(int slice);
    rob_request by_entry [ENTRIES];
    rob_request extra;
    rob_request behind;
    rob_request waiting;
    rob_request request;
    bit         complete;
    bit [9:0]   qp;
    bit [15:0]  seq;
    int unsigned misses;

    set_readies(100, 100, 100);
    fill_slice(slice, by_entry, extra, behind, complete);
    if (!complete) begin
      return;
    end
    misses  = 0;
    waiting = extra;
    for (int e = 0; e < entries; e++) begin
      qp = by_entry[e].qp;
      respond_now(by_entry[e]);
      wait_released(by_entry[e]);
      wait_issued(waiting.qp, waiting.seq, request);
      if (request == null || request.tag[7:0] != 8'(e)) begin
        misses++;
        report_error($sformatf("slice %0d with entry %0d the only one free: waiting request %s got tag %h",
                               slice, e, waiting.name(), request == null ? 10'h3FF : request.tag));
      end
      by_entry[e] = request;

      // Next request of the freed QP waits for the next free entry
      seq = model.next_seq[qp];
      post(qp);
      wait_cycles(20);
      waiting = find_live(qp, seq);
      if (waiting == null || is_issued(waiting)) begin
        report_error($sformatf("slice %0d full: request of QP %0d not held at the input", slice, qp));
        break;
      end
    end
    $display("fill: slice %0d, %0d entries freed one at a time, %0d not taken by the waiting request", slice, entries, misses);
    unfill_slice(slice);
  endtask

  task automatic test_fill();
    lat_min = 1;
    lat_max = 4;
    for (int slice = 0; slice < SLICES; slice++) begin
      rotation_trial(slice, entries - 1);
      rotation_trial(slice, 130 + 17 * slice);
      error_class_trial(slice, 1'b1);
      error_class_trial(slice, 1'b0);
      // E192's runs only: every entry of the slice faulted once, so each
      // entry's faulted bit decides its release
      if (revision_e192) begin
        error_class_trial(slice, 1'b1, 100);
      end
    end
    single_free_trial(0);
  endtask

  // ========================================================================
  // Run: random mixed traffic
  // ========================================================================

  task automatic ring_background();
    bit [31:0]  value;
    bit [9:0]   qp;
    bit         found;
    int unsigned choice;
    while (background_on) begin
      wait_ring(ring_rng_range(20, 120));
      if (!background_on || core_reset_seen || !core_up || reset_hold) begin
        continue;
      end
      background_busy = 1'b1;
      choice = ring_rng_range(0, 9);
      if (choice < 5) begin
        ring_read(8'(ring_rng_range(0, 5)), value);
      end else if (choice < 8) begin
        // Clear of a QP in error that holds nothing
        found = 1'b0;
        for (int attempt = 0; attempt < 50 && !found; attempt++) begin
          qp = ring_rng_range(0, QPS - 1);
          found = model.in_error[qp] && model.live[qp].size() == 0 && !qp_blocked[qp];
        end
        if (found) begin
          qp_blocked[qp] = 1'b1;
          wait_cycles(2);
          if (model.live[qp].size() == 0 && !(wr_cur && wr_cur_data[105:96] == qp)) begin
            ring_clear(qp, 1'b1);
          end
          qp_blocked[qp] = 1'b0;
        end
      end else begin
        // Clear of a QP whose request waits for its response: ignored
        found = 1'b0;
        foreach (pending[i]) begin
          if (!found && !hold_qp[pending[i].qp] && pending[i].issued) begin
            qp    = pending[i].qp;
            found = 1'b1;
          end
        end
        if (found) begin
          hold_qp[qp] = 1'b1;
          found = 1'b0;
          foreach (pending[i]) begin
            if (pending[i].qp == qp) begin
              pending[i].hold = 1'b1;
              found           = 1'b1;
            end
          end
          if (found) begin
            $display("clear of QP %0d while it holds requests, cycle %0d", qp, cycle);
            ring_clear(qp, 1'b0);
          end
          hold_qp[qp] = 1'b0;
          foreach (pending[i]) begin
            if (pending[i].qp == qp) begin
              pending[i].hold = 1'b0;
            end
          end
        end
      end
      background_busy = 1'b0;
    end
  endtask

  task automatic test_random();
    for (int i = 0; i < 16; i++) begin
      gen_hot[i] = rng_range(0, QPS - 1);
    end
    dup_pct = 2;
    background_on = 1'b1;
    start_traffic(GEN_MIX, 32'hFFFF_FFFF);
    fork
      ring_background();
    join_none
    for (int phase = 0; phase < 8; phase++) begin
      wr_valid_pct  = rng_range(50, 100);
      fault_pct     = rng_range(0, 8);
      miss_pct      = rng_range(0, 4);
      miss_min      = 50;
      miss_max      = 1500;
      lat_min       = rng_range(1, 4);
      lat_max       = lat_min + rng_range(0, 40);
      gen_burst_pct = rng_range(0, 50);
      set_readies(rng_percent(15) ? 0 : rng_range(30, 100),
                  rng_percent(15) ? 0 : rng_range(30, 100),
                  rng_percent(15) ? 0 : rng_range(30, 100));
      // A clear taken before either reset may be lost, so none is in flight
      if (phase == 3 || phase == 5) begin
        reset_hold = 1'b1;
        while (background_busy) begin
          @(negedge clk);
        end
        if (phase == 3) begin
          core_reset(rng_range(16, 40), real'(rng_range(5, 95)) / 100.0);
          wait_core_ready();
        end else begin
          ring_reset(rng_range(8, 20), real'(rng_range(5, 95)) / 100.0);
        end
        reset_hold = 1'b0;
      end
      wait_cycles(rng_range(1200, 2200));
    end
    background_on = 1'b0;
    while (background_busy) begin
      @(negedge clk);
    end
    gen_on = 1'b0;
  endtask

  // ========================================================================
  // Run: clear after the last error completion (revision A1)
  // ========================================================================

  // Error completions of one QP in the trace
  function automatic int unsigned traced_errors(bit [9:0] qp, ref bit [63:0] found [$]);
    found.delete();
    foreach (err_trace[i]) begin
      if (err_trace[i][9:0] == qp) begin
        found.push_back(err_trace[i]);
      end
    end
    return found.size();
  endfunction

  // Software sequence: requests queued, fault on the head, posting stopped,
  // completions collected up to the one with last set, then the clear
  task automatic last_clear_sequence(bit [9:0] qp, int unsigned count);
    rob_request  chain [$];
    rob_request  request;
    bit [63:0]   found [$];
    bit [31:0]   ignored_before;
    bit [31:0]   ignored_after;
    int unsigned waited;
    int unsigned misplaced;

    wait_ring(80);
    ring_read(ADDR_CLEAR_IGNORED, ignored_before);
    hold_and_post(qp, count, chain);
    for (int i = count - 1; i >= 1; i--) begin
      answer(chain, i);
    end
    err_trace.delete();
    err_trace_on = 1'b1;
    answer(chain, 0, 1'b1);
    hold_qp[qp] = 1'b0;

    // Collect up to the completion with last set
    waited   = 0;
    misplaced = 0;
    while (waited < 2000) begin
      @(negedge clk);
      waited++;
      if (traced_errors(qp, found) != 0 && found[found.size() - 1][28]) begin
        break;
      end
    end
    err_trace_on = 1'b0;
    if (found.size() == 0 || !found[found.size() - 1][28]) begin
      report_error($sformatf("QP %0d: no error completion with last set within %0d cycles", qp, waited));
      return;
    end
    foreach (found[i]) begin
      if (i >= count || found[i][25:10] != chain[i].seq || (i < count - 1 && found[i][28])) begin
        misplaced = i + 1;
      end
    end
    if (found.size() != count || misplaced != 0) begin
      report_error($sformatf("QP %0d: last set on error completion %0d of %0d", qp, found.size(), count));
    end

    // The clear written now is taken, applied and not counted
    ring_clear(qp, 1'b1);
    wait_ring(80);
    ring_read(ADDR_CLEAR_IGNORED, ignored_after);
    if (ignored_after != ignored_before || ignored_after != model.count[CNT_CLEAR_IGNORED]) begin
      report_error($sformatf("QP %0d: CLEAR_IGNORED read %0d before the clear and %0d after it, expected %0d",
                             qp, ignored_before, ignored_after, model.count[CNT_CLEAR_IGNORED]));
    end

    // New work leaves as DMA read requests
    for (int i = 1; i <= 3; i++) begin
      fault_plan[plan_key(qp, chain[count - 1].seq + 16'(i))] = 1'b0;
    end
    err_trace.delete();
    err_trace_on = 1'b1;
    post(qp, 3);
    wait_issued(qp, chain[count - 1].seq + 16'd3, request);
    wait_released(request);
    err_trace_on = 1'b0;
    if (traced_errors(qp, found) != 0) begin
      report_error($sformatf("QP %0d: %0d error completions after the clear", qp, found.size()));
    end
    $display("last clear: QP %0d, %0d error completions before the clear, CLEAR_IGNORED %0d", qp, count, ignored_after);
  endtask

  // A later request of a one-entry faulted QP, transferred at a lead from
  // the response of the faulted one. Alone in the block the pick follows
  // the response by four cycles, so leads from -1 on fall in the window.
  task automatic last_window_trial(bit [9:0] qp, int offset, ref int hits [int]);
    rob_request  chain [$];
    rob_request  first;
    rob_request  later;
    bit [63:0]   found [$];
    longint      lead;
    bit          expect_last;

    hold_and_post(qp, 1, chain);
    first = chain[0];
    hold_qp[qp] = 1'b0;
    wait_cycles(20);
    err_trace.delete();
    err_trace_on = 1'b1;
    if (offset < 0) begin
      post(qp);
      wait_cycles(-offset);
      respond_now(first, 1'b1);
    end else begin
      respond_now(first, 1'b1);
      wait_cycles(offset);
      post(qp);
    end
    while (model.next_seq[qp] != first.seq + 16'd2) begin
      @(negedge clk);
    end
    later = find_live(qp, first.seq + 16'd1);
    wait_released(first);
    wait_released(later);
    err_trace_on = 1'b0;

    lead        = later.accept_cycle - first.response_cycle;
    expect_last = lead >= -1;
    if (!hits.exists(int'(lead))) begin
      hits[int'(lead)] = 0;
    end
    hits[int'(lead)]++;
    if (traced_errors(qp, found) != 2) begin
      report_error($sformatf("QP %0d: %0d error completions, expected 2", qp, found.size()));
    end else begin
      if (found[0][28] != expect_last) begin
        report_error($sformatf("QP %0d: later request transferred at %s cycles from the response, first completion has last %0d",
                               qp, signed_text(lead), found[0][28]));
      end
      if (!found[1][28]) begin
        report_error($sformatf("QP %0d: second error completion has last 0", qp));
      end
    end
    $display("last window: lead %s, last %0d then %0d", signed_text(lead), found.size() > 0 ? found[0][28] : 1'bx, found.size() > 1 ? found[1][28] : 1'bx);
    ring_clear(qp, 1'b1);
  endtask

  task automatic test_last_clear();
    int hits [int];
    int edges [4] = '{-2, -1, 0, 4};

    if (!revision_a1) begin
      report_error("run last_clear needs +revision=a1");
      return;
    end
    lat_min = 1;
    lat_max = 1;

    // Software sequence in each slice
    for (int slice = 0; slice < SLICES; slice++) begin
      last_clear_sequence(10'(40 + 4 * slice + slice), 3 + slice);
    end

    // Later request around the pick of a one-entry faulted QP
    for (int offset = -8; offset <= 5; offset++) begin
      last_window_trial(10'(600 + 4 * (offset + 8) + (offset & 3)), offset, hits);
    end
    foreach (edges[i]) begin
      if (!hits.exists(edges[i])) begin
        report_error($sformatf("no trial with the later request at lead %0d", edges[i]));
      end
    end

    // The same sequence under random traffic of other QPs
    gen_list.delete();
    for (int q = 0; q < 64; q++) begin
      gen_list.push_back(10'(128 + q));
    end
    fault_pct = 5;
    lat_max   = 20;
    start_traffic(GEN_LIST, 32'hFFFF_FFFF);
    for (int slice = 0; slice < SLICES; slice++) begin
      last_clear_sequence(10'(800 + slice), 4);
    end
    gen_on    = 1'b0;
    fault_pct = 0;
  endtask

  // ========================================================================
  // Every slice full
  // ========================================================================

  // The entry count of every slice issued, one request a flow, answers
  // held. The next request of each slice gets no entry, and the port takes
  // no more than its two-entry skid. QPs in error may be left out, since
  // their requests would leave as error completions.
  task automatic fill_block(string label, bit skip_error);
    bit [9:0]    healthy [$];
    bit [15:0]   first [SLICES][$];
    rob_request  request;
    rob_request  extra;
    bit [15:0]   extra_seq [SLICES];
    int unsigned upper;
    int unsigned extra_issued;
    longint      accepted_before;
    longint      issued_before;

    for (int s = 0; s < SLICES; s++) begin
      healthy.delete();
      for (int f = 0; f < FLOWS_PER_SLICE; f++) begin
        if (!skip_error || !model.in_error[{8'(f), 2'(s)}]) begin
          healthy.push_back({8'(f), 2'(s)});
        end
      end
      shuffle_qps(healthy);
      while (healthy.size() > entries) begin
        void'(healthy.pop_back());
      end
      if (healthy.size() < entries) begin
        report_error($sformatf("%s: slice %0d has %0d flows out of error for %0d entries", label, s, healthy.size(), entries));
        return;
      end
      block_flows[s] = healthy;
      first[s].delete();
      for (int i = 0; i < entries; i++) begin
        hold_qp[block_flows[s][i]] = 1'b1;
        first[s].push_back(model.next_seq[block_flows[s][i]]);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        block_entry[s][e] = null;
      end
    end
    accepted_before = accept_count;
    issued_before   = req_count;
    for (int i = 0; i < entries; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        post(block_flows[s][i]);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      extra_seq[s] = model.next_seq[block_flows[s][0]] + 16'd1;
      post(block_flows[s][0]);
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < entries; i++) begin
        wait_issued(block_flows[s][i], first[s][i], request);
        if (request != null) begin
          if (block_entry[s][request.tag[7:0]] != null) begin
            report_error($sformatf("%s: slice %0d: entry %0d given twice while both requests are held", label, s, request.tag[7:0]));
          end
          block_entry[s][request.tag[7:0]] = request;
        end
      end
    end
    wait_cycles(100);
    extra_issued = 0;
    for (int s = 0; s < SLICES; s++) begin
      extra = find_live(block_flows[s][0], extra_seq[s]);
      extra_issued += is_issued(extra);
    end
    $display("%s: %0d translation requests with every answer held, %0d transfers at the work request port, %0d requests left waiting there",
             label, req_count - issued_before, accept_count - accepted_before, SLICES * entries + SLICES - (accept_count - accepted_before));
    if (req_count - issued_before != SLICES * entries || extra_issued != 0 || wr_ready !== 1'b0 || input_idle() ||
        accept_count - accepted_before < SLICES * entries || accept_count - accepted_before > SLICES * entries + 2) begin
      report_error($sformatf("%s: block full: %0d translation requests, expected %0d; %0d transfers at the port, expected %0d to %0d; wr_ready %b",
                             label, req_count - issued_before, SLICES * entries, accept_count - accepted_before,
                             SLICES * entries, SLICES * entries + 2, wr_ready));
    end
    for (int s = 0; s < SLICES; s++) begin
      upper = 0;
      for (int e = 0; e < entries; e++) begin
        if (block_entry[s][e] == null) begin
          report_error($sformatf("%s: slice %0d full: entry %0d not used", label, s, e));
        end else if (e >= 128) begin
          upper++;
        end
      end
      if (upper != entries - 128) begin
        report_error($sformatf("%s: slice %0d full: %0d entries taken from entry 128 up, expected %0d", label, s, upper, entries - 128));
      end
    end
  endtask

  function automatic void unhold_block();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < block_flows[s].size(); i++) begin
        hold_qp[block_flows[s][i]] = 1'b0;
      end
    end
  endfunction

  // ========================================================================
  // Run: responses whose entry field names no entry (derivative E192)
  // ========================================================================

  // Every slice full with its answers held, then responses tagged with each
  // entry field from the entry count to 255, faulted and not, while
  // responded and unanswered entries wait. They change nothing and are
  // counted in RSP_DROPPED, and every request leaves with its own fields.
  task automatic test_tag_range();
    rob_request  answered [$];
    bit [127:0]  strays [$];
    bit [127:0]  swap;
    int unsigned other;
    longint      responses_before;
    longint      dma_before;
    longint      err_before;
    bit [31:0]   dropped_before;
    bit [31:0]   dropped_after;
    bit [31:0]   faults_before;
    bit [31:0]   faults_after;
    int unsigned released;

    if (!revision_e192) begin
      report_error($sformatf("run tag_range needs +revision=e192: with %0d entries a slice every entry field names an entry", entries));
      return;
    end
    lat_min = 1;
    lat_max = 4;
    set_readies(100, 0, 100);
    fill_block("tag range", 1'b1);

    // Every second entry answered, those below 128 first, so that a later
    // response that wrote another entry's row would show. With dma_ready
    // low most of them stay in the slice, translated and not picked.
    for (int bank = 0; bank < 2; bank++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int e = bank * 128; e < (bank == 0 ? 128 : entries); e += 2) begin
          if (block_entry[s][e] != null) begin
            answered.push_back(block_entry[s][e]);
            respond_now(block_entry[s][e]);
          end
        end
      end
      foreach (answered[i]) begin
        while (!answered[i].responded) begin
          @(negedge clk);
        end
      end
    end
    wait_cycles(40);

    // Responses to the entry fields that name no entry, in random order
    for (int s = 0; s < SLICES; s++) begin
      for (int e = entries; e < 256; e++) begin
        for (int fault = 0; fault < 2; fault++) begin
          swap         = {rng64(), rng64()};
          swap[73:64]  = {2'(s), 8'(e)};
          swap[74]     = 1'(fault);
          strays.push_back(swap);
        end
      end
    end
    for (int i = strays.size() - 1; i > 0; i--) begin
      other         = rng_range(0, i);
      swap          = strays[i];
      strays[i]     = strays[other];
      strays[other] = swap;
    end
    wait_ring(80);
    wait_cycles(80);
    ring_read(ADDR_RSP_DROPPED, dropped_before);
    ring_read(ADDR_FAULTS, faults_before);
    responses_before = model.responses;
    dma_before       = dma_count;
    err_before       = err_count;
    foreach (strays[i]) begin
      inject_queue.push_back(strays[i]);
    end
    while (inject_queue.size() != 0 || rsp_cur) begin
      @(negedge clk);
    end
    wait_cycles(100);
    if (err_count != err_before) begin
      report_error($sformatf("%0d error completions left after responses to entries that do not exist", err_count - err_before));
    end
    if (dma_count != dma_before) begin
      report_error($sformatf("%0d DMA read requests left with dma_ready low", dma_count - dma_before));
    end
    wait_ring(80);
    wait_cycles(80);
    ring_read(ADDR_RSP_DROPPED, dropped_after);
    ring_read(ADDR_FAULTS, faults_after);
    $display("tag range: %0d responses to entries %0d to 255, RSP_DROPPED rose by %0d, FAULTS by %0d",
             model.responses - responses_before, entries, dropped_after - dropped_before, faults_after - faults_before);
    if (model.responses - responses_before != strays.size() || dropped_after - dropped_before != strays.size()) begin
      report_error($sformatf("%0d responses to entries that do not exist, RSP_DROPPED rose by %0d",
                             model.responses - responses_before, dropped_after - dropped_before));
    end
    if (faults_after != faults_before) begin
      report_error($sformatf("FAULTS rose by %0d on responses to entries that do not exist", faults_after - faults_before));
    end

    // The answered entries leave with their own addresses, and nothing else
    set_readies(100, 100, 100);
    foreach (answered[i]) begin
      wait_released(answered[i]);
    end
    wait_cycles(100);
    released = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < entries; e++) begin
        if (block_entry[s][e] != null && block_entry[s][e].released) begin
          released++;
        end
      end
    end
    $display("tag range: %0d of %0d answered requests released, %0d DMA read requests",
             released, answered.size(), dma_count - dma_before);
    if (released != answered.size() || dma_count - dma_before != answered.size() || err_count != err_before) begin
      report_error($sformatf("%0d requests released, %0d DMA read requests and %0d error completions, after %0d answers",
                             released, dma_count - dma_before, err_count - err_before, answered.size()));
    end

    // The rest answered, so that each leaves with its own address
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < entries; e++) begin
        if (block_entry[s][e] != null && !block_entry[s][e].responded) begin
          respond_now(block_entry[s][e]);
        end
      end
    end
    unhold_block();
    release_holds();
  endtask

  // ========================================================================
  // Run: CLEAR_IGNORED at the end of the clear sequence
  // ========================================================================

  // Stretches one half period of clk so that it rises the given part of
  // its period before a time, give or take whole periods
  function automatic void set_clk_phase(realtime edge_time, real part);
    realtime stretch;
    stretch        = edge_time - part * period_ns - clk_rise_time;
    stretch        = stretch - period_ns * $floor(stretch / period_ns);
    clk_stretch_ns = stretch;
  endfunction

  // Integration notes, section 10, steps 3 to 5, on a QP that holds a
  // request or on an idle one. The clear's frame follows the first read by
  // a number of ring cycles, with clk rising a part of its period before it.
  task automatic clear_sequence_trial(bit [9:0] qp, bit held, int unsigned lead, real part, ref int unsigned misses);
    rob_request      chain [$];
    rob_ring_command command;
    bit [31:0]       ignored_before;
    bit [31:0]       value;
    bit [31:0]       expected;
    int unsigned     polls;

    if (held) begin
      hold_and_post(qp, 1, chain);
    end
    wait_ring(70);
    ring_read(ADDR_CLEAR_IGNORED, ignored_before);
    if (ignored_before != model.count[CNT_CLEAR_IGNORED]) begin
      report_error($sformatf("clear sequence: CLEAR_IGNORED read %0d before the clear of QP %0d, expected %0d",
                             ignored_before, qp, model.count[CNT_CLEAR_IGNORED]));
    end

    // Clear, repeated by the ring master while not taken. Queued now, it is
    // sampled one and a half ring periods later.
    wait_ring(lead + 1);
    set_clk_phase($realtime + 1.5 * ring_period, part);
    command = new(1'b1, ADDR_FLOW_CLEAR, {22'd0, qp});
    command.count_ignored  = held;
    model.clear_window[qp] = !held;
    ring_queue.push_back(command);
    while (!command.done) begin
      @(negedge ring_clk);
    end
    if (command.status != FRAME_DONE) begin
      report_error($sformatf("clear sequence: clear of QP %0d ended with status %0d", qp, command.status));
    end

    // STATUS in every following frame until no clear is pending
    polls = 1;
    ring_read(ADDR_STATUS, value);
    while (value[1] && polls < 200) begin
      ring_read(ADDR_STATUS, value);
      polls++;
    end
    if (value[1]) begin
      report_error($sformatf("clear sequence: clear of QP %0d still pending after %0d STATUS reads", qp, polls));
    end

    // CLEAR_IGNORED in the next frame
    ring_read(ADDR_CLEAR_IGNORED, value);
    expected = held ? ignored_before + 32'd1 : ignored_before;
    if (value != expected) begin
      report_error($sformatf("clear sequence: QP %0d %s, clear %0d ring cycles after the first read with clk rising %0.3f of its period before it, %0d STATUS reads: CLEAR_IGNORED read %0d in the next frame, expected %0d",
                             qp, held ? "holding a request" : "idle", lead, part, polls, value, expected));
      misses++;
    end

    if (held) begin
      hold_qp[qp] = 1'b0;
      respond_now(chain[0]);
      wait_released(chain[0]);
    end else begin
      model.clear_result(qp, 1'b1, $realtime);
      model.clear_window[qp] = 1'b0;
    end
  endtask

  localparam int CLEAR_LEADS  = 6;
  localparam int CLEAR_PHASES = 4;

  task automatic test_clear_ignored();
    int unsigned ignored_misses;
    int unsigned taken_misses;
    bit [31:0]   value;

    ignored_misses = 0;
    taken_misses   = 0;
    for (int i = 0; i < CLEAR_LEADS * CLEAR_PHASES; i++) begin
      clear_sequence_trial(10'(300 + i), 1'b1, i % CLEAR_LEADS, (real'(i / CLEAR_LEADS) + 0.5) / real'(CLEAR_PHASES), ignored_misses);
    end
    for (int i = 0; i < CLEAR_LEADS * CLEAR_PHASES; i++) begin
      clear_sequence_trial(10'(400 + i), 1'b0, i % CLEAR_LEADS, (real'(i / CLEAR_LEADS) + 0.5) / real'(CLEAR_PHASES), taken_misses);
    end

    // Taken clears are not counted later either
    wait_ring(70);
    ring_read(ADDR_CLEAR_IGNORED, value);
    if (value != model.count[CNT_CLEAR_IGNORED]) begin
      report_error($sformatf("clear sequence: CLEAR_IGNORED read %0d at the end, expected %0d", value, model.count[CNT_CLEAR_IGNORED]));
    end
    $display("clear sequence: CLEAR_IGNORED wrong in the frame after STATUS for %0d of %0d ignored clears and %0d of %0d taken clears",
             ignored_misses, CLEAR_LEADS * CLEAR_PHASES, taken_misses, CLEAR_LEADS * CLEAR_PHASES);
  endtask

  // ========================================================================
  // Run: a frame at every ring edge after a ring reset
  // ========================================================================

  // Edges count from the first rising ring_clk edge after ring_rst_n falls
  // or rises. The frame sent at edge 1 after the fall and every frame sent
  // from edge RELEASE_EDGE after the rise on must be answered, and each
  // frame that is answered must show the block's state. RELEASE_EDGE is the
  // first edge after the rise that the interface datasheet, section 6.2,
  // lists as answered. Frames in between are not required to be lost.
  localparam int       RELEASE_EDGE   = 3;
  localparam int       RING_RESET_MIN = 8;
  localparam int       RELEASE_FRAMES = 12;
  localparam bit [9:0] RELEASE_QP     = 10'd77;

  // Kinds: 0 RSP_DROPPED reads, 1 STATUS reads, 2 a STATUS read at edge 1
  // after the fall and FLOW_CLEAR writes after it, 3 a FLOW_CLEAR write at
  // edge 1 after the fall and STATUS reads after it
  task automatic release_trial(int kind, real phase);
    rob_ring_command frames [$];
    rob_ring_command command;
    bit [31:0]       dropped;
    bit              first_write;
    bit              pending_seen_low;
    bit              edge_seen;
    bit              fall_seen;
    longint          edge_number;
    longint          fall_number;
    int unsigned     noise;
    string           label;
    string           first_lost;
    string           last_lost;
    int unsigned     lost;

    dropped = model.count[CNT_RSP_DROPPED];
    case (kind)
      0:       label = "RSP_DROPPED read";
      1:       label = "STATUS read";
      2:       label = "FLOW_CLEAR write";
      default: label = "STATUS read after a FLOW_CLEAR write";
    endcase
    wait_ring_idle();
    noise          = ring_noise_pct;
    ring_noise_pct = 0;
    wait_ring(4);

    // One frame at every edge from edge 1 after the fall. The reset falls
    // the given part of a ring period after the falling edge that follows
    // this one, and a frame queued at a falling edge is sampled one and a
    // half periods later.
    @(negedge ring_clk);
    fork
      ring_reset(RING_RESET_MIN, phase);
    join_none
    if (phase >= 0.5) begin
      @(negedge ring_clk);
    end
    for (int i = 0; i < RING_RESET_MIN + RELEASE_FRAMES + 3; i++) begin
      if ((kind == 1 || kind == 3) && i != 0 || (kind == 2 && i == 0)) begin
        command = new(1'b0, ADDR_STATUS, '0);
      end else if (kind == 0) begin
        command = new(1'b0, ADDR_RSP_DROPPED, '0);
      end else begin
        command = new(1'b1, ADDR_FLOW_CLEAR, {22'd0, RELEASE_QP});
      end
      command.loss_allowed = 1'b1;
      frames.push_back(command);
      ring_script.push_back(command);
    end
    while (ring_script.size() != 0) begin
      @(negedge ring_clk);
    end
    wait_ring(4);
    ring_noise_pct = noise;

    first_write      = 1'b1;
    pending_seen_low = 1'b0;
    edge_seen        = 1'b0;
    fall_seen        = 1'b0;
    first_lost       = "none";
    last_lost        = "none";
    lost             = 0;
    foreach (frames[i]) begin
      edge_number = frames[i].sent_cycle - ring_rise + 1;
      fall_number = frames[i].sent_cycle - ring_fall + 1;
      edge_seen   = edge_seen || edge_number == RELEASE_EDGE;
      fall_seen   = fall_seen || fall_number == 1;
      if (!frames[i].first_seen) begin
        last_lost = edge_number >= 1 ? $sformatf("%0d after the rise", edge_number) : $sformatf("%0d after the fall", fall_number);
        if (lost == 0) begin
          first_lost = last_lost;
        end
        lost++;
      end
      if (!frames[i].first_seen && (edge_number >= RELEASE_EDGE || fall_number == 1)) begin
        report_error($sformatf("ring release at phase %0.1f: %s sent at edge %0d after the %s was lost",
                               phase, frames[i].write ? "FLOW_CLEAR write" : "read",
                               fall_number == 1 ? fall_number : edge_number, fall_number == 1 ? "fall" : "rise"));
      end
      if (frames[i].first_seen) begin
        if (frames[i].write) begin
          if (first_write && frames[i].first_status != FRAME_DONE) begin
            report_error($sformatf("ring release at phase %0.1f: FLOW_CLEAR write sent at edge %0d after the fall, the first answered, returned status %0d with the core ready and no clear pending",
                                   phase, fall_number, frames[i].first_status));
          end
          first_write = 1'b0;
        end else if (frames[i].address == ADDR_RSP_DROPPED) begin
          if (frames[i].first_status != FRAME_DONE || frames[i].result != dropped) begin
            report_error($sformatf("ring release at phase %0.1f: RSP_DROPPED read sent at edge %0d after the fall returned status %0d data %0d, expected status 1 data %0d",
                                   phase, fall_number, frames[i].first_status, frames[i].result, dropped));
          end
        end else if (kind != 3) begin
          if (frames[i].first_status != FRAME_DONE || frames[i].result != 32'd1) begin
            report_error($sformatf("ring release at phase %0.1f: STATUS read sent at edge %0d after the fall returned status %0d data %h, expected status 1 data 1 (core ready, no clear pending)",
                                   phase, fall_number, frames[i].first_status, frames[i].result));
          end
        end else begin
          // The reset drops the clear or the core applies it, so a clear
          // pending may read once it ends but never after it has ended
          if (frames[i].first_status != FRAME_DONE || frames[i].result[31:2] != '0 || !frames[i].result[0] ||
              pending_seen_low && frames[i].result[1]) begin
            report_error($sformatf("ring release at phase %0.1f: STATUS read sent at edge %0d after the fall returned status %0d data %h after a clear taken at edge 1, expected status 1, core ready and a clear pending only up to its end",
                                   phase, fall_number, frames[i].first_status, frames[i].result));
          end
          pending_seen_low = pending_seen_low || !frames[i].result[1];
        end
      end
    end
    if (!fall_seen) begin
      report_error($sformatf("ring release at phase %0.1f: no frame sent at edge 1 after the fall", phase));
    end
    if (!edge_seen) begin
      report_error($sformatf("ring release at phase %0.1f: no %s sent at edge %0d after the rise", phase, label, RELEASE_EDGE));
    end
    $display("ring release at phase %0.1f, %s: %0d frames lost, from edge %s to edge %s",
             phase, label, lost, first_lost, last_lost);

    // A clear taken here is applied, so the model learns of it
    wait_ring_idle();
    if (kind >= 2) begin
      ring_clear(RELEASE_QP, 1'b1);
    end
  endtask

  task automatic test_ring_release();
    bit [127:0] stale;
    bit [31:0]  value;
    real        phases [3] = '{0.3, 0.6, 0.9};

    // Five responses to free entries
    for (int i = 0; i < 5; i++) begin
      stale        = {rng64(), rng64()};
      stale[73:64] = {2'(i), 8'(7 * i)};
      stale[74]    = 1'b0;
      if (model.surely_dropped(stale[73:64])) begin
        inject_queue.push_back(stale);
      end
    end
    wait_cycles(40);
    wait_ring(70);
    ring_read(ADDR_RSP_DROPPED, value);
    if (value != model.count[CNT_RSP_DROPPED] || value == 0) begin
      report_error($sformatf("ring release: RSP_DROPPED read %0d before the resets, expected %0d", value, model.count[CNT_RSP_DROPPED]));
    end

    for (int kind = 0; kind < 4; kind++) begin
      foreach (phases[i]) begin
        release_trial(kind, phases[i]);
      end
    end
    $display("ring release: RSP_DROPPED %0d, frames at edge 1 after the fall and from edge %0d after the rise on must be answered",
             model.count[CNT_RSP_DROPPED], RELEASE_EDGE);
  endtask

  // ========================================================================
  // Run: ring reset in each ring cycle of a clear's crossing
  // ========================================================================

  // Clears of QP 0x3FF, each with a ring reset that starts in one of the
  // ring cycles from the clear's frame to past its handshake, with the clk
  // phase swept over its period. The QPs in crossing_others are in error
  // and idle, and a clear of any of them is a fault.
  localparam bit [9:0] CROSSING_QP      = 10'h3FF;
  localparam int       CROSSING_CYCLES  = 16;
  localparam int       CROSSING_PHASES  = 16;

  bit [9:0] crossing_others [8] = '{10'h155, 10'h2AA, 10'h000, 10'h0FF, 10'h3FE, 10'h1FF, 10'h37F, 10'h3FC};

  task automatic crossing_trial(real part, int cycles);
    rob_ring_command command;
    rob_request      request;
    rob_request      others [$];
    bit [15:0]       seqs [$];
    longint          dma_before;

    @(posedge ring_clk);
    set_clk_phase($realtime, part);
    wait_cycles(3);
    @(negedge ring_clk);
    command = new(1'b1, ADDR_FLOW_CLEAR, {22'd0, CROSSING_QP});
    model.clear_window[CROSSING_QP] = 1'b1;
    ring_queue.push_back(command);
    repeat (cycles) @(negedge ring_clk);
    ring_reset(RING_RESET_MIN, 0.4);
    while (!command.done) begin
      @(negedge ring_clk);
    end
    wait_ring_idle();
    model.clear_window[CROSSING_QP] = 1'b0;

    // Every other QP still completes as an error
    dma_before = dma_count;
    foreach (crossing_others[i]) begin
      seqs.push_back(model.next_seq[crossing_others[i]]);
      post(crossing_others[i]);
    end
    foreach (crossing_others[i]) begin
      wait_issued(crossing_others[i], seqs[i], request);
      others.push_back(request);
    end
    foreach (others[i]) begin
      wait_released(others[i]);
    end
    if (dma_count != dma_before) begin
      report_error($sformatf("clear crossing: %0d QPs other than %h left their error state, clk period %0.3f ns, clk at %0.3f of its period, ring reset %0d ring cycles after the clear",
                             dma_count - dma_before, CROSSING_QP, period_ns, part, cycles));
    end
  endtask

  task automatic test_clear_crossing();
    real periods [$];
    real first_period;
    int  trials;

    first_period = period_ns;
    periods = '{1.176, 1.4, 2.0};
    if (period_ns != 1.176 && period_ns != 1.4 && period_ns != 2.0) begin
      periods.push_front(period_ns);
    end
    ring_clear(CROSSING_QP, 1'b1);
    foreach (crossing_others[i]) begin
      fault_drained(crossing_others[i]);
    end

    trials = 0;
    foreach (periods[p]) begin
      period_ns = periods[p];
      wait_cycles(4);
      for (int phase = 0; phase < CROSSING_PHASES; phase++) begin
        for (int cycles = 0; cycles < CROSSING_CYCLES; cycles++) begin
          crossing_trial(real'(phase) / real'(CROSSING_PHASES), cycles);
          trials++;
        end
      end
    end
    period_ns = first_period;
    wait_cycles(4);
    $display("clear crossing: %0d ring resets across clears of QP %h at %0d clk periods", trials, CROSSING_QP, periods.size());
  endtask

  // ========================================================================
  // Run selection and watchdog
  // ========================================================================

  initial begin
    int start;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("age_count=%d", age_count));
    void'($value$plusargs("revision=%s", revision));
    if ($test$plusargs("no_wrap")) begin
      wrap_run = 1'b0;
    end
    rng_seed(seed);
    $display("rob_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    if (revision == "a1") begin
      revision_a1 = 1'b1;
    end else if (revision == "e192") begin
      revision_a1   = 1'b1;
      revision_e192 = 1'b1;
      entries       = 192;
    end else if (revision != "a0") begin
      report_error($sformatf("unknown revision %s", revision));
    end

    // A run may chain tests, with commas between their names
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    watchdog_ns = 0.0;
    foreach (test_list[i]) begin
      if (test_list[i] == "age" || test_list[i] == "clear_crossing") begin
        watchdog_ns += 800000.0;
      end else if (test_list[i] == "age_wrap") begin
        watchdog_ns += 400000.0;
      end else if (test_list[i] == "age_long") begin
        watchdog_ns += 200000.0 + 1.5 * real'(age_long_count()) * period_ns;
      end else begin
        watchdog_ns += 200000.0;
      end
    end

    // Both resets from time zero, ring reset released first
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_core_ready();
    wait_ring_idle();
    if (revision_a1 && watch_on) begin
      $display("rob_tb: revision %s, last checked at the ports and at the slice pins", revision);
    end else if (revision_a1) begin
      $display("rob_tb: revision %s, last checked at the ports", revision);
    end
    if (revision_e192) begin
      $display("rob_tb: %0d entries a slice", entries);
    end

    // Each chained test starts on a drained block
    foreach (test_list[i]) begin
      if (i != 0) begin
        drain();
      end
      case (test_list[i])
        "workload":       test_workload();
        "latency":        test_latency();
        "parked_append":  parked_appends();
        "faults":         test_faults();
        "dma_stall":      test_dma_stall();
        "backpressure":   test_backpressure();
        "core_reset":     test_core_reset();
        "ring_reset":     test_ring_reset();
        "age":            test_age();
        "age_wrap":       test_age_wrap();
        "age_long":       test_age_long();
        "race":           test_race();
        "fill":           test_fill();
        "random":         test_random();
        "last_clear":     test_last_clear();
        "tag_range":      test_tag_range();
        "clear_ignored":  test_clear_ignored();
        "ring_release":   test_ring_release();
        "clear_crossing": test_clear_crossing();
        default: begin
          report_error($sformatf("unknown test %s", test_list[i]));
        end
      endcase
    end
    finish_test();
  end

  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog at %0t, cycle %0d, test %s", $realtime, cycle, test_name);
        model.dump_live(8);
        $finish;
      end
    end
  end

endmodule
