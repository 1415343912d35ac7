`timescale 1ns/1ps

module mwl_top_tb;

  import mwl_top_model::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int FIRST_WORKING_CYCLE = 4;
  localparam int WINDOW_CYCLES = 4096;
  localparam int ERROR_LIMIT = 20;
  localparam longint HELD_DUE = 64'h7FFF_FFFF_FFFF_FFFF;

  // run setup
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 1.25;
  real hclk_period = 2.5;
  real hclk_stretch = 0.0;
  longint cycle_limit = 60000;

  // clocks and resets
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hresetn = 1;

  // task intake
  logic ti_task_valid = 0;
  logic [95:0] ti_task_data = '0;
  wire ti_task_ready;
  logic ti_pay_valid = 0;
  logic ti_pay_first = 0;
  logic [511:0] ti_pay_data = '0;
  wire ti_pay_ready;

  // AHB-Lite
  logic ahb_hsel = 1;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // rasterizer
  logic rr_ready = 0;
  wire rr_valid;
  wire [51:0] rr_data;

  // shader arrays
  wire [7:0] wave_valid;
  wire [5:0] wave_slot [8];
  wire [15:0] wave_wg_x [8];
  wire [15:0] wave_wg_y [8];
  wire [15:0] wave_wg_z [8];
  wire [6:0] wave_local_base [8];
  wire [5:0] wave_lanes [8];
  wire [7:0] wave_last;
  wire [31:0] wave_draw_id [8];
  wire [255:0] wave_payload [8];
  logic [7:0] cpl_valid = '0;
  logic [5:0] cpl_slot [8] = '{default: '0};
  logic [7:0] cpl_credit = '0;

  // test
  logic scan_en = 0;
  logic test_mode = 0;
  logic [71:0] scan_in = '0;
  wire [71:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

`define MWL_PARTITION_PORTS(k) \
    .wave``k``_valid      (wave_valid[k]), \
    .wave``k``_slot       (wave_slot[k]), \
    .wave``k``_wg_x       (wave_wg_x[k]), \
    .wave``k``_wg_y       (wave_wg_y[k]), \
    .wave``k``_wg_z       (wave_wg_z[k]), \
    .wave``k``_local_base (wave_local_base[k]), \
    .wave``k``_lanes      (wave_lanes[k]), \
    .wave``k``_last       (wave_last[k]), \
    .wave``k``_draw_id    (wave_draw_id[k]), \
    .wave``k``_payload    (wave_payload[k]), \
    .cpl``k``_valid       (cpl_valid[k]), \
    .cpl``k``_slot        (cpl_slot[k]), \
    .cpl``k``_credit      (cpl_credit[k]),

  mwl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ti_task_valid (ti_task_valid),
    .ti_task_data  (ti_task_data),
    .ti_task_ready (ti_task_ready),
    .ti_pay_valid  (ti_pay_valid),
    .ti_pay_first  (ti_pay_first),
    .ti_pay_data   (ti_pay_data),
    .ti_pay_ready  (ti_pay_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .rr_valid      (rr_valid),
    .rr_ready      (rr_ready),
    .rr_data       (rr_data),
    `MWL_PARTITION_PORTS(0)
    `MWL_PARTITION_PORTS(1)
    `MWL_PARTITION_PORTS(2)
    `MWL_PARTITION_PORTS(3)
    `MWL_PARTITION_PORTS(4)
    `MWL_PARTITION_PORTS(5)
    `MWL_PARTITION_PORTS(6)
    `MWL_PARTITION_PORTS(7)
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`undef MWL_PARTITION_PORTS

  // bench state
  random_source rng;
  register_model regs;
  core_config_t core_cfg;
  longint cycle = 0;
  int errors = 0;
  bit finishing = 0;

  // task shader
  launch_task record_queue[$];
  launch_task record_on_port;
  payload_beat beat_queue[$];
  payload_beat beat_on_port;
  int record_gap_percent = 0;
  int beat_gap_percent = 0;
  bit keep_stale_beats = 0;
  int serial_counter = 0;
  logic [7:0] draw_number = 8'd1;

  // accepted tasks of the current core epoch
  int epoch = 0;
  launch_task epoch_tasks[$];
  launch_task release_queue[$];
  launch_task waiting_by_draw[logic [31:0]];
  logic [15:0] next_number = 0;
  int accepted_in_epoch = 0;
  int released_in_epoch = 0;
  longint accepted_total = 0;
  longint released_total = 0;
  realtime accept_times[$];
  bit enable_possible = 0;

  // shader arrays
  launch_task part_task [8];
  int part_last_index [8];
  int outstanding [8];
  pending_completion completion_list [8][$];
  longint credit_list [8][$];
  launch_task cpl_owner [8];
  bit credit_is_return [8];
  bit stray_cpl_request [8];
  logic [5:0] stray_cpl_slot [8];
  bit stray_credit_request [8];
  bit hold_completions = 0;
  bit hold_credits = 0;
  int completion_delay_min = 4;
  int completion_delay_max = 12;
  int credit_delay_min = 1;
  int credit_delay_max = 3;
  longint first_wave_at [8];
  logic [63:0] slots_seen [8];

  // rasterizer
  int rr_ready_percent = 90;
  bit rr_hold = 0;
  logic previous_rr_valid = 0;
  logic previous_rr_ready = 0;
  logic [51:0] previous_rr_data = '0;
  longint last_release_cycle = -1;

  // resets
  int core_reset_low = 0;
  longint cycles_since_core_reset = 0;
  int fabric_reset_low = 0;
  realtime rst_n_changed = 0;
  realtime fabric_reset_left_at = 0;

  // registers seen from the fabric
  ahb_xfer ahb_queue[$];
  ahb_xfer ahb_address_xfer;
  ahb_xfer ahb_data_xfer;
  ahb_xfer ahb_preload;
  bit ahb_error_first = 0;
  bit idle_known = 0;
  bit config_error = 0;
  realtime ctrl_changed = 0;
  realtime enabled_at = -1;
  realtime disabled_at = 0;

  // figures
  longint window_start = -1;
  longint window_waves = 0;
  longint boundary_cycle = -1;
  logic [7:0] boundary_draw = 8'd0;
  bit idle_watch = 0;
  logic [9:0] idle_snapshot;
  int choices_checked = 0;
  int choices_skipped = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL [%0t, cycle %0d] %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT && !finishing)
      finish_run();
  endfunction

  // steering, checked once an epoch's partitions are known
  function automatic void check_steering();
    string problems[$];
    replay_steering(epoch_tasks, choices_checked, choices_skipped, problems);
    foreach (problems[i])
      fail({"steering: ", problems[i]});
  endfunction

  function automatic void finish_run();
    finishing = 1;
    check_steering();
    $display("steering: %0d choices replayed, %0d cut off by a core reset", choices_checked, choices_skipped);
    $display("tasks accepted %0d, released %0d, cycles %0d", accepted_total, released_total, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // clocks, started once the plusargs are read
  event start_clocks;

  initial begin
    @(start_clocks);
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    @(start_clocks);
    forever begin
      #(hclk_period / 2.0) hclk = 1;
      #(hclk_period / 2.0 + hclk_stretch) hclk = 0;
      hclk_stretch = 0.0;
    end
  end

  // resets, driven here rather than from the sequencer so that every process sees their edges
  event core_reset_end;
  int core_reset_length = 0;
  event fabric_reset_end;
  int fabric_reset_length = 0;
  ahb_xfer fabric_reset_preload;

  initial forever begin
    wait (core_reset_length > 0);
    @(negedge clk);
    rst_n = 0;
    rst_n_changed = $realtime;
    repeat (core_reset_length)
      @(negedge clk);
    rst_n = 1;
    rst_n_changed = $realtime;
    core_reset_length = 0;
    -> core_reset_end;
  end

  initial forever begin
    wait (fabric_reset_length > 0);
    @(negedge hclk);
    hresetn = 0;
    repeat (fabric_reset_length - 1)
      @(negedge hclk);
    ahb_preload = fabric_reset_preload;
    @(negedge hclk);
    hresetn = 1;
    fabric_reset_length = 0;
    -> fabric_reset_end;
  end

  // both resets start high and fall before the first clock edge, because a reset that is low from time 0 has no
  // falling edge and leaves the synchronizers at their random start until a clock edge
  initial begin
    @(start_clocks);
    #(clk_period / 4.0);
    rst_n = 0;
    hresetn = 0;
  end

  // core clock domain
  function automatic void flush_core();
    check_steering();
    epoch++;
    epoch_tasks.delete();
    release_queue.delete();
    waiting_by_draw.delete();
    next_number = 0;
    last_release_cycle = -1;
    accepted_in_epoch = 0;
    released_in_epoch = 0;
    accept_times.delete();
    idle_known = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      part_task[p] = null;
      part_last_index[p] = -1;
      outstanding[p] = 0;
      completion_list[p].delete();
      credit_list[p].delete();
      cpl_owner[p] = null;
      credit_is_return[p] = 0;
      stray_cpl_request[p] = 0;
      stray_credit_request[p] = 0;
    end
    begin
      payload_beat stale[$];
      payload_beat b;
      if (keep_stale_beats && beat_on_port != null) begin
        launch_task cut = beat_on_port.owner;
        if (cut != null) begin
          if (!beat_on_port.first) begin
            b = new(null, beat_on_port.index, 0, beat_on_port.data);
            stale.push_back(b);
          end
          foreach (beat_queue[i])
            if (beat_queue[i].owner == cut) begin
              b = new(null, beat_queue[i].index, 0, beat_queue[i].data);
              stale.push_back(b);
            end
        end
      end
      beat_queue = stale;
    end
    record_queue.delete();
    record_on_port = null;
    beat_on_port = null;
  endfunction

  task automatic core_reset_cycle();
    core_reset_low++;
    if (core_reset_low == 1)
      flush_core();
    ti_task_valid <= 0;
    ti_pay_valid <= 0;
    ti_pay_first <= 0;
    cpl_valid <= '0;
    cpl_credit <= '0;
    rr_ready <= 0;
    if (core_reset_low >= 2 && (ti_task_ready !== 1'b0 || ti_pay_ready !== 1'b0 || rr_valid !== 1'b0))
      fail($sformatf("outputs active in core reset: ti_task_ready %b ti_pay_ready %b rr_valid %b", ti_task_ready,
                     ti_pay_ready, rr_valid));
    if (core_reset_low >= 4 && wave_valid !== 8'd0)
      fail($sformatf("wave valids %b in the third cycle of core reset or later", wave_valid));
  endtask

  function automatic void accept_task();
    launch_task t = record_on_port;
    if (t == null) begin
      fail("record accepted while the bench presented none");
      return;
    end
    if (!enable_possible)
      fail({"accepted while the launcher is disabled: ", t.name()});
    if (release_queue.size() >= TRACKER_ENTRIES)
      fail($sformatf("accepted with %0d tasks in flight: %s", release_queue.size(), t.name()));
    t.accepted = 1;
    t.epoch = epoch;
    t.accept_index = epoch_tasks.size();
    t.accept_cycle = cycle;
    t.number = next_number;
    t.cfg = core_cfg;
    next_number++;
    epoch_tasks.push_back(t);
    release_queue.push_back(t);
    if (t.steered())
      waiting_by_draw[t.draw_id] = t;
    accepted_in_epoch++;
    accepted_total++;
    accept_times.push_back($realtime);
  endfunction

  function automatic void take_beat();
    payload_beat b = beat_on_port;
    if (b == null) begin
      fail("payload beat accepted while the bench presented none");
      return;
    end
    if (b.owner != null) begin
      if (!b.owner.accepted || b.owner.accept_cycle >= cycle)
        fail($sformatf("beat %0d accepted before its record: %s", b.index, b.owner.name()));
      b.owner.beat_cycles.push_back(cycle);
    end
  endfunction

  task automatic intake_cycle();
    if (ti_task_valid && ti_task_ready)
      accept_task();
    if (ti_pay_valid && ti_pay_ready)
      take_beat();

    if (!ti_task_valid || ti_task_ready) begin
      record_on_port = null;
      if (record_queue.size() > 0 && !rng.percent(record_gap_percent)) begin
        record_on_port = record_queue.pop_front();
        ti_task_valid <= 1;
        ti_task_data <= record_on_port.record();
      end else begin
        ti_task_valid <= 0;
      end
    end

    if (!ti_pay_valid || ti_pay_ready) begin
      beat_on_port = null;
      if (beat_queue.size() > 0 && !rng.percent(beat_gap_percent)) begin
        beat_on_port = beat_queue.pop_front();
        ti_pay_valid <= 1;
        ti_pay_first <= beat_on_port.first;
        ti_pay_data <= beat_on_port.data;
      end else begin
        ti_pay_valid <= 0;
      end
    end
  endtask

  function automatic bit slot_in_use(int p, int slot, launch_task except);
    foreach (epoch_tasks[i]) begin
      launch_task t = epoch_tasks[i];
      if (t != except && t.partition == p && t.slot == slot && t.last_completion_cycle < 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic void wave_cycle(int p);
    launch_task t;
    wave_t seen;
    wave_t expected;
    int k;
    if (!wave_valid[p])
      return;
    seen.wg_x = wave_wg_x[p];
    seen.wg_y = wave_wg_y[p];
    seen.wg_z = wave_wg_z[p];
    seen.local_base = wave_local_base[p];
    seen.lanes = wave_lanes[p];
    seen.last = wave_last[p];
    seen.draw_id = wave_draw_id[p];
    seen.payload = wave_payload[p];
    if (first_wave_at[p] < 0)
      first_wave_at[p] = cycle;

    if (part_task[p] == null) begin
      if (!waiting_by_draw.exists(seen.draw_id)) begin
        fail($sformatf("partition %0d issued a wave of no waiting task: %s", p, wave_text(seen)));
        return;
      end
      t = waiting_by_draw[seen.draw_id];
      waiting_by_draw.delete(seen.draw_id);
      if (t.accept_index <= part_last_index[p])
        fail($sformatf("partition %0d started %s ahead of an earlier task", p, t.name()));
      if (int'(wave_slot[p]) >= SLOTS || slot_in_use(p, int'(wave_slot[p]), t))
        fail($sformatf("partition %0d gave %s slot %0d, which is in use or does not exist", p, t.name(),
                       wave_slot[p]));
      t.partition = p;
      t.slot = int'(wave_slot[p]);
      t.first_wave_cycle = cycle;
      slots_seen[p][wave_slot[p]] = 1'b1;
      part_task[p] = t;
      part_last_index[p] = t.accept_index;
      if (boundary_cycle < 0 && boundary_draw != 0 && t.draw_id[31:24] == boundary_draw)
        boundary_cycle = cycle;
    end

    t = part_task[p];
    k = t.waves_seen;
    expected = t.expected_wave(k);
    if (seen !== expected)
      fail($sformatf("partition %0d wave %0d of %s\n    seen     %s\n    expected %s", p, k, t.name(),
                     wave_text(seen), wave_text(expected)));
    if (int'(wave_slot[p]) != t.slot)
      fail($sformatf("partition %0d wave %0d of %s has slot %0d, earlier waves %0d", p, k, t.name(),
                     wave_slot[p], t.slot));
    if (outstanding[p] + 1 > int'(t.cfg.credits))
      fail($sformatf("partition %0d issued a wave with %0d credits outstanding (limit %0d)", p, outstanding[p],
                     t.cfg.credits));
    outstanding[p]++;
    credit_list[p].push_back(cycle + rng.range(credit_delay_min, credit_delay_max));
    if (t.is_launch_wave(k))
      t.launch_cycle = cycle;
    if (expected.last) begin
      pending_completion c = new(cycle + rng.range(completion_delay_min, completion_delay_max), 6'(t.slot), t);
      completion_list[p].push_back(c);
    end
    t.waves_seen++;
    if (t.waves_seen == t.total_waves())
      part_task[p] = null;
    if (window_start >= 0 && cycle >= window_start && cycle < window_start + WINDOW_CYCLES
        && !(test_name == "paced" && cycle >= window_start + WINDOW_CYCLES / 2))
      window_waves++;
  endfunction

  task automatic completion_cycle(int p);
    int pick = -1;
    if (cpl_valid[p] && cpl_owner[p] != null) begin
      launch_task t = cpl_owner[p];
      t.completions_sent++;
      if (t.completions_sent == t.workgroups())
        t.last_completion_cycle = cycle;
    end
    if (cpl_credit[p] && credit_is_return[p])
      outstanding[p]--;

    cpl_owner[p] = null;
    if (!hold_completions)
      foreach (completion_list[p][i])
        if (pick < 0 && completion_list[p][i].due <= cycle + 1)
          pick = i;
    if (stray_cpl_request[p]) begin
      cpl_valid[p] <= 1;
      cpl_slot[p] <= stray_cpl_slot[p];
      stray_cpl_request[p] = 0;
    end else if (pick >= 0) begin
      pending_completion c = completion_list[p][pick];
      completion_list[p].delete(pick);
      cpl_valid[p] <= 1;
      cpl_slot[p] <= c.slot;
      cpl_owner[p] = c.owner;
    end else begin
      cpl_valid[p] <= 0;
    end

    credit_is_return[p] = 0;
    if (stray_credit_request[p]) begin
      cpl_credit[p] <= 1;
      stray_credit_request[p] = 0;
    end else if (!hold_credits && credit_list[p].size() > 0 && credit_list[p][0] <= cycle + 1) begin
      void'(credit_list[p].pop_front());
      cpl_credit[p] <= 1;
      credit_is_return[p] = 1;
    end else begin
      cpl_credit[p] <= 0;
    end
  endtask

  task automatic release_cycle();
    if (release_queue.size() > 0 && !rr_valid) begin
      launch_task head = release_queue[0];
      longint done = head.steered() ? (head.last_completion_cycle >= 0 ? head.last_completion_cycle + 2 : -1)
                                    : head.accept_cycle;
      if (done >= 0 && cycle >= done + 8 && cycle > last_release_cycle + 1)
        fail({"rr_valid still low 8 cycles after the entry was done: ", head.name()});
    end
    if (rr_valid && rr_ready) begin
      if (release_queue.size() == 0) begin
        fail($sformatf("release %013h with no task in flight", rr_data));
      end else begin
        launch_task t = release_queue.pop_front();
        if (t.steered() && (t.last_completion_cycle < 0 || t.last_completion_cycle >= cycle))
          fail({"released before its last workgroup completed: ", t.name()});
        if (t.steered() && t.waves_seen != t.total_waves())
          fail($sformatf("released after %0d of %0d waves: %s", t.waves_seen, t.total_waves(), t.name()));
        if (rr_data !== t.release_word())
          fail($sformatf("release of %s: rr_data %013h, expected %013h", t.name(), rr_data, t.release_word()));
        t.released = 1;
        last_release_cycle = cycle;
        released_in_epoch++;
        released_total++;
      end
    end
    if (previous_rr_valid && !previous_rr_ready && (!rr_valid || rr_data !== previous_rr_data))
      fail("rr_valid or rr_data changed while the rasterizer stalled");
    previous_rr_valid = rr_valid;
    previous_rr_ready = rr_ready;
    previous_rr_data = rr_data;
    rr_ready <= !rr_hold && rng.percent(rr_ready_percent);
  endtask

  task automatic core_cycle();
    if (core_reset_low > 0) begin
      core_reset_low = 0;
      cycles_since_core_reset = 0;
      core_cfg = regs.config_now();
      enable_possible = regs.enable;
      previous_rr_valid = 0;
      previous_rr_ready = 0;
    end
    cycles_since_core_reset++;
    // the bundle sent when core_in_reset falls needs two hclk and two clk synchronizer stages after
    // the core leaves reset, so ti_task_ready cannot rise before cycle 7
    if (cycles_since_core_reset <= FIRST_WORKING_CYCLE + 3 && ti_task_ready)
      fail($sformatf("ti_task_ready high in cycle %0d after core reset", cycles_since_core_reset - 1));
    if (ti_task_ready && !enable_possible)
      fail("ti_task_ready high while the launcher cannot be enabled");

    intake_cycle();
    for (int p = 0; p < PARTITIONS; p++)
      wave_cycle(p);
    for (int p = 0; p < PARTITIONS; p++)
      completion_cycle(p);
    release_cycle();

    if (window_start < 0 && test_name == "workload") begin
      bit all_started = 1;
      for (int p = 0; p < PARTITIONS; p++)
        if (first_wave_at[p] < 0)
          all_started = 0;
      if (all_started)
        window_start = cycle + 64;
    end
    if (idle_watch && {ti_task_ready, ti_pay_ready, rr_valid, ahb_hreadyout, wave_valid[5:0]} !== idle_snapshot)
      fail($sformatf("outputs moved while idle: %b, %b at the start", {ti_task_ready, ti_pay_ready, rr_valid,
                     ahb_hreadyout, wave_valid[5:0]}, idle_snapshot));
    if (idle_watch && (wave_valid !== 8'd0 || rr_valid !== 1'b0))
      fail("wave or release while idle");
  endtask

  always @(posedge clk) begin
    if (cycle > cycle_limit && !finishing) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end
    if (!rst_n)
      core_reset_cycle();
    else
      core_cycle();
    cycle = cycle + 1;
  end

  // fabric clock domain
  function automatic int expected_response(ahb_xfer x);
    if (x.write)
      return regs.write_response(x.addr, x.data, x.size, idle_known);
    return (x.size == 3'd2 && regs.mapped(x.addr)) ? RESP_OKAY : RESP_ERROR;
  endfunction

  function automatic void check_status_read(ahb_xfer x);
    logic [31:0] value;
    value = x.rdata;
    if (value[STATUS_CONFIG_ERROR] !== config_error)
      fail($sformatf("STATUS.config_error read %b, expected %b", value[STATUS_CONFIG_ERROR], config_error));
    if (value[STATUS_IDLE] && enabled_at >= 0 && enabled_at < x.accept_time && disabled_at < enabled_at)
      fail($sformatf("STATUS.idle read 1 while CTRL.enable is set (STATUS %02h)", value[4:0]));
    if (value[STATUS_IDLE] && release_queue.size() > 0 && rst_n && core_reset_low == 0) begin
      launch_task oldest = release_queue[0];
      if (real'(cycle - oldest.accept_cycle) * clk_period > $realtime - x.accept_time + 12.0)
        fail({"STATUS.idle read 1 while the core holds ", oldest.name()});
    end
    if (!rst_n && $realtime - rst_n_changed > 20.0 && x.accept_time - rst_n_changed > 10.0
        && !value[STATUS_CORE_IN_RESET])
      fail("STATUS.core_in_reset read 0 during core reset");
    if (rst_n && x.accept_time - rst_n_changed > 40.0 && value[STATUS_CORE_IN_RESET])
      fail("STATUS.core_in_reset read 1 long after core reset");
    if (value[STATUS_IDLE] && !regs.enable && x.accept_time > ctrl_changed) begin
      idle_known = 1;
      enable_possible = 0;
    end
  endfunction

  // TASKS_IN returns 0 or a count that held no more than 24 hclk cycles before the data phase
  function automatic realtime check_count_age(ahb_xfer x);
    longint value = longint'(x.rdata);
    realtime age = 0.0;
    if (value > accept_times.size())
      fail($sformatf("TASKS_IN read %0d with %0d records accepted", value, accept_times.size()));
    else if (value > 0 && value < accept_times.size())
      age = (x.accept_time - accept_times[value]) / hclk_period;
    if (age > 24.0)
      fail($sformatf("TASKS_IN read %0d, a count that last held %0.1f hclk cycles before the data phase", value, age));
    return age;
  endfunction

  function automatic void complete_xfer(ahb_xfer x);
    logic [31:0] value;
    logic [31:0] care;
    x.done = 1;
    x.resp = ahb_hresp;
    x.rdata = ahb_hrdata;
    x.complete_time = $realtime;
    if (x.resp && !ahb_error_first)
      fail({"ERROR response without its first cycle: ", x.name()});
    if (x.expected != RESP_EITHER && int'(x.resp) != x.expected)
      fail($sformatf("%s answered %s, expected %s", x.name(), x.resp ? "ERROR" : "OKAY",
                     x.expected == RESP_ERROR ? "ERROR" : "OKAY"));
    // cycles with ahb_hreadyout low, the first cycle of an ERROR included
    if ($realtime - fabric_reset_left_at > 10 * hclk_period) begin
      int waits = 2;
      if (x.size == 3'd2 && regs.mapped(x.addr) && x.write)
        waits = x.resp ? 3 : 2;
      else if (x.size == 3'd2 && regs.mapped(x.addr))
        waits = 1;
      if (x.waits != waits)
        fail($sformatf("%s took %0d cycles with ahb_hreadyout low, expected %0d", x.name(), x.waits, waits));
    end
    if (x.write && x.resp)
      config_error = 1;
    if (x.write && !x.resp && x.addr == ADDR_STATUS && x.data[STATUS_CONFIG_ERROR])
      config_error = 0;
    if (x.write && !x.resp) begin
      regs.apply_write(x.addr, x.data);
      if (x.addr == ADDR_CTRL) begin
        ctrl_changed = $realtime;
        if (x.data[0]) begin
          core_cfg = regs.config_now();
          enable_possible = 1;
          idle_known = 0;
          enabled_at = $realtime;
        end else begin
          disabled_at = $realtime;
        end
      end
    end
    if (!x.write && !x.resp && regs.read_known(x.addr, value, care) && ((x.rdata ^ value) & care) != 0)
      fail($sformatf("%s read %08h, expected %08h", x.name(), x.rdata, value));
    if (!x.write && !x.resp && x.addr == ADDR_STATUS)
      check_status_read(x);
  endfunction

  task automatic drive_address(ahb_xfer x);
    ahb_address_xfer = x;
    ahb_htrans <= 2'b10;
    ahb_haddr <= x.addr;
    ahb_hwrite <= x.write;
    ahb_hsize <= x.size;
  endtask

  task automatic fabric_reset_cycle();
    fabric_reset_low++;
    if (fabric_reset_low == 1) begin
      if (ahb_address_xfer != null) begin
        ahb_address_xfer.aborted = 1;
        ahb_address_xfer.done = 1;
      end
      if (ahb_data_xfer != null) begin
        ahb_data_xfer.aborted = 1;
        ahb_data_xfer.done = 1;
      end
      ahb_address_xfer = null;
      ahb_data_xfer = null;
      regs.reset();
      idle_known = 0;
      config_error = 0;
      ctrl_changed = $realtime;
      disabled_at = $realtime;
    end
    if (fabric_reset_low > 2 && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low during fabric reset");
    ahb_error_first = 0;
    if (ahb_preload != null) begin
      drive_address(ahb_preload);
      ahb_preload = null;
    end else begin
      ahb_htrans <= 2'b00;
    end
  endtask

  task automatic fabric_cycle();
    if (fabric_reset_low > 0)
      fabric_reset_left_at = $realtime;
    fabric_reset_low = 0;
    if (ahb_hreadyout) begin
      if (ahb_data_xfer != null)
        complete_xfer(ahb_data_xfer);
      ahb_data_xfer = ahb_address_xfer;
      ahb_address_xfer = null;
      if (ahb_data_xfer != null) begin
        ahb_data_xfer.expected = expected_response(ahb_data_xfer);
        ahb_data_xfer.accept_time = $realtime;
        if (ahb_data_xfer.write)
          ahb_hwdata <= ahb_data_xfer.data;
      end
      if (ahb_queue.size() > 0) begin
        drive_address(ahb_queue.pop_front());
      end else begin
        ahb_htrans <= 2'b00;
      end
      ahb_error_first = 0;
    end else begin
      if (ahb_data_xfer == null)
        fail("ahb_hreadyout low with no transfer in its data phase");
      else
        ahb_data_xfer.waits++;
      if (ahb_error_first && ahb_data_xfer != null)
        fail({"ahb_hreadyout stayed low after the first cycle of ERROR: ", ahb_data_xfer.name()});
      ahb_error_first = ahb_hresp;
    end
  endtask

  always @(posedge hclk) begin
    if (!hresetn)
      fabric_reset_cycle();
    else
      fabric_cycle();
  end

  class sequencer;

    // sequencing helpers
    task automatic clk_wait(int n);
      repeat (n) @(negedge clk);
    endtask

    task automatic hclk_wait(int n);
      repeat (n) @(negedge hclk);
    endtask

    task automatic ahb_finish(ahb_xfer x);
      int n = 0;
      while (!x.done) begin
        @(negedge hclk);
        n++;
        if (n > 400) begin
          fail({"AHB transfer never completed: ", x.name()});
          finish_run();
        end
      end
    endtask

    task automatic write_reg(logic [11:0] addr, logic [31:0] data, int expected, output bit resp,
                             input logic [2:0] size = 3'd2);
      ahb_xfer x = new(1, addr, data, size);
      @(negedge hclk);
      ahb_queue.push_back(x);
      ahb_finish(x);
      if (x.aborted)
        fail({"AHB transfer aborted: ", x.name()});
      if (expected != RESP_EITHER && int'(x.resp) != expected)
        fail($sformatf("%s answered %s", x.name(), x.resp ? "ERROR" : "OKAY"));
      resp = x.resp;
    endtask

    task automatic read_reg(logic [11:0] addr, output logic [31:0] data, input int expected = RESP_OKAY,
                            input logic [2:0] size = 3'd2);
      ahb_xfer x = new(0, addr, 0, size);
      @(negedge hclk);
      ahb_queue.push_back(x);
      ahb_finish(x);
      if (expected != RESP_EITHER && int'(x.resp) != expected)
        fail($sformatf("%s answered %s", x.name(), x.resp ? "ERROR" : "OKAY"));
      data = x.rdata;
    endtask

    task automatic write_ok(logic [11:0] addr, logic [31:0] data);
      bit resp;
      write_reg(addr, data, RESP_OKAY, resp);
    endtask

    task automatic wait_idle(int limit = 300);
      logic [31:0] status;
      int n = 0;
      do begin
        read_reg(ADDR_STATUS, status);
        n++;
        if (n > limit) begin
          fail("STATUS.idle never rose");
          finish_run();
        end
      end while (!status[STATUS_IDLE] || !idle_known);
    endtask

    task automatic poll_status(int bit_index, logic value, string what, int limit = 10);
      logic [31:0] status;
      int n = 0;
      do begin
        read_reg(ADDR_STATUS, status);
        n++;
        if (n > limit) begin
          fail($sformatf("STATUS bit %0d (%s) stayed %b", bit_index, what, !value));
          return;
        end
      end while (status[bit_index] !== value);
    endtask

    task automatic configure(core_config_t c);
      wait_idle();
      write_ok(ADDR_PART_MASK, {24'd0, c.mask});
      write_ok(ADDR_WG_SIZE, {8'd0, c.wg_size});
      write_ok(ADDR_WAVE_CREDITS, {26'd0, c.credits});
    endtask

    task automatic enable_launcher();
      write_ok(ADDR_CTRL, 32'd1);
    endtask

    task automatic disable_launcher();
      write_ok(ADDR_CTRL, 32'd0);
    endtask

    function automatic launch_task make_task(int gx, int gy, int gz, int bytes);
      launch_task t = new(serial_counter, 16'(gx), 16'(gy), 16'(gz), {draw_number, 24'(serial_counter)}, 16'(bytes),
                          rng);
      serial_counter++;
      return t;
    endfunction

    function automatic void push_task(launch_task t);
      record_queue.push_back(t);
      foreach (t.beats[i]) begin
        payload_beat b = new(t, i, i == 0, t.beats[i]);
        beat_queue.push_back(b);
      end
    endfunction

    // a grid of about the given number of workgroups
    function automatic launch_task make_sized_task(int groups, int bytes);
      int gz = rng.range(1, 2);
      int gy = rng.range(1, 3);
      int gx = (groups + gy * gz - 1) / (gy * gz);
      return make_task(gx, gy, gz, bytes);
    endfunction

    function automatic bit traffic_pending();
      if (record_queue.size() > 0 || record_on_port != null || release_queue.size() > 0)
        return 1;
      foreach (beat_queue[i])
        if (beat_queue[i].owner != null)
          return 1;
      if (beat_on_port != null)
        if (beat_on_port.owner != null)
          return 1;
      for (int p = 0; p < PARTITIONS; p++)
        if (completion_list[p].size() > 0 || part_task[p] != null)
          return 1;
      return 0;
    endfunction

    task automatic wait_drained(int limit = 20000);
      int n = 0;
      while (traffic_pending()) begin
        @(negedge clk);
        n++;
        if (n > limit) begin
          fail($sformatf("traffic did not drain: %0d records waiting, %0d tasks in flight", record_queue.size(),
                         release_queue.size()));
          finish_run();
        end
      end
    endtask

    task automatic wait_accepted(launch_task t, int limit = 4000);
      int n = 0;
      while (!t.accepted) begin
        @(negedge clk);
        n++;
        if (n > limit) begin
          fail({"never accepted: ", t.name()});
          finish_run();
        end
      end
    endtask

    task automatic wait_expanded(launch_task batch[$], int limit = 20000);
      int n = 0;
      foreach (batch[i])
        while (!batch[i].accepted || (batch[i].steered() && batch[i].waves_seen < batch[i].total_waves())) begin
          @(negedge clk);
          n++;
          if (n > limit) begin
            fail({"never fully issued: ", batch[i].name()});
            finish_run();
          end
        end
    endtask

    // held completions in a random order
    function automatic void shuffle_completions();
      for (int p = 0; p < PARTITIONS; p++)
        for (int i = completion_list[p].size() - 1; i > 0; i--) begin
          int j = rng.range(0, i);
          pending_completion swap = completion_list[p][i];
          completion_list[p][i] = completion_list[p][j];
          completion_list[p][j] = swap;
        end
    endfunction

    // held completions of each partition in the reverse order of their workgroups
    function automatic void reverse_completions();
      for (int p = 0; p < PARTITIONS; p++)
        for (int i = 0, j = completion_list[p].size() - 1; i < j; i++, j--) begin
          pending_completion swap = completion_list[p][i];
          completion_list[p][i] = completion_list[p][j];
          completion_list[p][j] = swap;
        end
    endfunction

    // held completions of one batch become due, the others stay held until all are due
    function automatic void release_batch(launch_task batch[$]);
      for (int p = 0; p < PARTITIONS; p++)
        foreach (completion_list[p][i]) begin
          completion_list[p][i].due = HELD_DUE;
          foreach (batch[j])
            if (completion_list[p][i].owner == batch[j])
              completion_list[p][i].due = cycle;
        end
      hold_completions = 0;
    endfunction

    function automatic void release_all();
      for (int p = 0; p < PARTITIONS; p++)
        foreach (completion_list[p][i])
          completion_list[p][i].due = cycle;
      hold_completions = 0;
    endfunction

    // one task of the same shape for each partition, each steered to a partition of its own
    function automatic void push_batch(int gx, int gy, int bytes, ref launch_task batch[$]);
      batch.delete();
      for (int p = 0; p < PARTITIONS; p++) begin
        launch_task t = make_task(gx, gy, 1, bytes);
        push_task(t);
        batch.push_back(t);
      end
    endfunction

    task automatic check_counters();
      logic [31:0] value;
      hclk_wait(30);
      read_reg(ADDR_TASKS_IN, value);
      if (value != 32'(accepted_in_epoch))
        fail($sformatf("TASKS_IN %0d, expected %0d", value, accepted_in_epoch));
      read_reg(ADDR_TASKS_OUT, value);
      if (value != 32'(released_in_epoch))
        fail($sformatf("TASKS_OUT %0d, expected %0d", value, released_in_epoch));
    endtask

    task automatic check_no_errors();
      logic [31:0] status;
      read_reg(ADDR_STATUS, status);
      if (status[4:2] != 3'b000)
        fail($sformatf("STATUS error bits %03b after clean traffic", status[4:2]));
    endtask

    task automatic core_reset(int cycles);
      core_reset_length = cycles;
      @(core_reset_end);
    endtask

    task automatic fabric_reset(int cycles, ahb_xfer preload = null);
      fabric_reset_length = cycles;
      fabric_reset_preload = preload;
      @(fabric_reset_end);
    endtask

    task automatic both_resets();
      fork
        core_reset(CORE_RESET_CYCLES);
        fabric_reset(FABRIC_RESET_CYCLES);
      join
    endtask

    task automatic shift_hclk_phase();
      @(negedge hclk);
      hclk_stretch = real'(rng.range(0, 1000)) * clk_period / 1000.0;
    endtask

    function automatic core_config_t random_config(bit any_mask);
      core_config_t c;
      int x;
      int y;
      int z;
      do begin
        x = rng.range(1, 40);
        y = rng.range(1, 4);
        z = rng.range(1, 2);
      end while (x * y * z > 128);
      c.wg_size = {8'(z), 8'(y), 8'(x)};
      c.credits = 6'(rng.range(4, 24));
      c.mask = any_mask ? 8'(rng.range(1, 255)) : 8'hFF;
      return c;
    endfunction

    function automatic void push_random_tasks(int count, int max_groups, int max_bytes);
      for (int i = 0; i < count; i++) begin
        int bytes = rng.percent(40) ? 0 : rng.range(1, max_bytes);
        push_task(make_sized_task(rng.range(1, max_groups), bytes));
      end
    endfunction

    task automatic start_up();
      -> start_clocks;
      fork
        core_reset(24);
        fabric_reset(12);
      join
      clk_wait(8);
    endtask

    // runs
    task automatic run_workload();
      core_config_t c = default_config();
      longint target = 8 * (WINDOW_CYCLES + 1500);
      longint generated = 0;
      int per_group;
      c.wg_size = {8'd1, 8'd5, 8'd8};
      per_group = wg_waves(c.wg_size);
      completion_delay_min = 4;
      completion_delay_max = 16;
      rr_ready_percent = 85;
      configure(c);
      enable_launcher();

      boundary_draw = 8'd3;
      while (generated < target) begin
        @(negedge clk);
        while (record_queue.size() < 8 && generated < target) begin
          launch_task t;
          if (generated < target * 3 / 10) begin
            draw_number = 8'd1;
            if (rng.percent(50))
              t = make_sized_task(rng.range(8, 32), 0);
            else
              t = make_sized_task(rng.range(24, 40), rng.range(65, 128));
          end else if (generated < target * 6 / 10) begin
            draw_number = 8'd2;
            t = make_sized_task(rng.range(12, 32), 64);
          end else begin
            draw_number = 8'd3;
            t = make_sized_task(rng.range(8, 32), 0);
          end
          push_task(t);
          generated += longint'(t.workgroups() * per_group);
        end
      end
      wait_drained();
      check_counters();
      check_no_errors();

      if (window_start < 0 || window_start + WINDOW_CYCLES > cycle) begin
        fail("no full steady-state window");
      end else begin
        if (boundary_cycle < window_start || boundary_cycle >= window_start + WINDOW_CYCLES)
          fail($sformatf("draw boundary at cycle %0d lies outside the window %0d to %0d", boundary_cycle,
                         window_start, window_start + WINDOW_CYCLES));
        $display("window cycles %0d to %0d, draw boundary at %0d, %0d waves", window_start,
                 window_start + WINDOW_CYCLES, boundary_cycle, window_waves);
        $display("FIGURE waves_per_kcycle %0d", window_waves * 1000 / WINDOW_CYCLES);
        if (window_waves * 1000 / WINDOW_CYCLES < 7990)
          fail("sustained rate below 7990 waves per 1000 cycles");
      end
    endtask

    task automatic run_paced();
      core_config_t c = default_config();
      int granules = 3;
      int waves;
      longint predicted;
      longint measured;
      longint span;
      launch_task tasks[$];
      configure(c);
      enable_launcher();

      // below the bound, completions held so that every task after the first round is paced
      waves = 16 * granules - 8;
      hold_completions = 1;
      for (int i = 0; i < 120; i++) begin
        launch_task t = make_task(waves / 4, 4, 1, 64 * granules);
        push_task(t);
        tasks.push_back(t);
      end
      wait_accepted(tasks[119]);
      for (int i = 24; i < 120; i++)
        if (tasks[i].accept_cycle - tasks[i - 1].accept_cycle != 2 * granules)
          fail($sformatf("paced task %0d accepted %0d cycles after the one before, expected %0d", i,
                         tasks[i].accept_cycle - tasks[i - 1].accept_cycle, 2 * granules));
      clk_wait(100);
      predicted = 1000 * longint'(waves) / longint'(2 * granules);
      span = tasks[119].first_wave_cycle - tasks[24].first_wave_cycle;
      if (tasks[24].first_wave_cycle < 0 || tasks[119].first_wave_cycle < 0 || span <= 0) begin
        fail("paced tasks 24 to 119 issued no waves");
        span = 1;
      end
      measured = 1000 * longint'(waves) * 95 / span;
      $display("paced rate %0d waves per 1000 cycles over tasks 24 to 119 (%0d granules, %0d waves each), predicted %0d",
               measured, granules, waves, predicted);
      if (measured * 100 < predicted * 99 || measured * 100 > predicted * 101)
        fail("paced rate off the prediction");
      hold_completions = 0;
      wait_drained();

      // at the bound, with completions flowing
      waves = 16 * granules;
      window_start = cycle + 300;
      window_waves = 0;
      for (int i = 0; i < (WINDOW_CYCLES / 2 + 1200) / (2 * granules); i++)
        push_task(make_task(waves / 4, 4, 1, 64 * granules));
      wait_drained();
      predicted = 8000;
      measured = window_waves * 1000 / (WINDOW_CYCLES / 2);
      $display("rate at the bound %0d waves per 1000 cycles over %0d cycles (%0d granules, %0d waves each), predicted %0d",
               measured, WINDOW_CYCLES / 2, granules, waves, predicted);
      if (measured * 100 < predicted * 98)
        fail("rate at the pacing bound below the prediction");
      check_counters();
      check_no_errors();
    endtask

    task automatic run_idle();
      core_config_t c = default_config();
      c.wg_size = {8'd1, 8'd2, 8'd32};
      configure(c);
      enable_launcher();
      clk_wait(300);
      idle_snapshot = {ti_task_ready, ti_pay_ready, rr_valid, ahb_hreadyout, wave_valid[5:0]};
      idle_watch = 1;
      $display("idle window from %0t", $realtime);
      clk_wait(3000);
      idle_watch = 0;
      $display("idle window to %0t", $realtime);
      if (!ti_task_ready)
        fail("ti_task_ready low while enabled and idle");
      push_random_tasks(6, 8, 256);
      wait_drained();
      check_counters();
      check_no_errors();
    endtask

    task automatic run_config();
      logic [31:0] value;
      bit resp;
      core_config_t c;
      ahb_xfer error_writes [6];
      error_writes[0] = new(1, ADDR_CTRL, 32'h1, 3'd0);
      error_writes[1] = new(1, ADDR_CTRL, 32'h0, 3'd1);
      error_writes[2] = new(1, ADDR_STATUS, 32'h1C, 3'd1);
      error_writes[3] = new(1, ADDR_PART_MASK, 32'hFF, 3'd3);
      error_writes[4] = new(1, 12'h024, 32'h1);
      error_writes[5] = new(1, 12'hFFC, 32'h1);

      // reset values and the map
      read_reg(ADDR_CTRL, value);
      read_reg(ADDR_PART_MASK, value);
      read_reg(ADDR_WG_SIZE, value);
      read_reg(ADDR_WAVE_CREDITS, value);
      read_reg(ADDR_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID read %08h", value));
      read_reg(ADDR_TASKS_IN, value);
      read_reg(ADDR_TASKS_OUT, value);
      wait_idle();
      check_no_errors();

      // single enable write with a task waiting
      for (int i = 0; i < 6; i++) begin
        c = random_config(1);
        configure(c);
        push_random_tasks(3, 6, 300);
        clk_wait(rng.range(10, 30));
        shift_hclk_phase();
        enable_launcher();
        wait_drained();
        disable_launcher();
      end

      // disable with tasks in flight, then a new size
      c = random_config(0);
      configure(c);
      enable_launcher();
      push_random_tasks(40, 16, 512);
      while (accepted_in_epoch < 10)
        clk_wait(1);
      disable_launcher();
      wait_idle();
      if (release_queue.size() != 0)
        fail("STATUS.idle with tasks in flight after disable");
      clk_wait(100);
      c = random_config(0);
      write_ok(ADDR_WG_SIZE, {8'd0, c.wg_size});
      read_reg(ADDR_WG_SIZE, value);
      enable_launcher();
      wait_drained();

      // enable, disable, size and enable back to back
      for (int i = 0; i < 6; i++) begin
        ahb_xfer burst [4];
        disable_launcher();
        wait_idle();
        push_random_tasks(2, 6, 200);
        clk_wait(rng.range(5, 20));
        c = random_config(0);
        shift_hclk_phase();
        burst[0] = new(1, ADDR_CTRL, 32'd1);
        burst[1] = new(1, ADDR_CTRL, 32'd0);
        burst[2] = new(1, ADDR_WG_SIZE, {8'd0, c.wg_size});
        burst[3] = new(1, ADDR_CTRL, 32'd1);
        @(negedge hclk);
        foreach (burst[j])
          ahb_queue.push_back(burst[j]);
        ahb_finish(burst[3]);
        $display("back-to-back enable %0d: WG_SIZE write %s", i, burst[2].resp ? "refused" : "taken");
        read_reg(ADDR_WG_SIZE, value);
        wait_drained();
        check_counters();
      end
      disable_launcher();
      wait_idle();

      // refused writes
      write_ok(ADDR_STATUS, 32'h1C);
      poll_status(STATUS_CONFIG_ERROR, 1'b0, "config_error cleared", 1);
      write_reg(ADDR_WG_SIZE, 32'h0001_0000, RESP_ERROR, resp);
      poll_status(STATUS_CONFIG_ERROR, 1'b1, "config_error after an illegal WG_SIZE");
      write_ok(ADDR_STATUS, 32'h10);
      poll_status(STATUS_CONFIG_ERROR, 1'b0, "config_error cleared", 1);
      write_reg(ADDR_WG_SIZE, 32'h0001_0181, RESP_ERROR, resp);
      write_reg(ADDR_WG_SIZE, 32'h0002_0810, RESP_ERROR, resp);
      write_reg(ADDR_WAVE_CREDITS, 32'h0, RESP_ERROR, resp);
      write_reg(ADDR_TASKS_IN, 32'h5, RESP_ERROR, resp);
      write_reg(ADDR_TASKS_OUT, 32'h5, RESP_ERROR, resp);
      write_reg(ADDR_ID, 32'h5, RESP_ERROR, resp);
      write_ok(ADDR_PART_MASK, 32'h0);
      write_reg(ADDR_CTRL, 32'h1, RESP_ERROR, resp);
      write_ok(ADDR_PART_MASK, 32'h81);
      write_ok(ADDR_WAVE_CREDITS, 32'd63);
      enable_launcher();
      write_reg(ADDR_PART_MASK, 32'hFF, RESP_ERROR, resp);
      write_reg(ADDR_WAVE_CREDITS, 32'd8, RESP_ERROR, resp);
      write_reg(ADDR_WG_SIZE, 32'h0001_0140, RESP_ERROR, resp);
      poll_status(STATUS_CONFIG_ERROR, 1'b1, "config_error after writes while enabled");
      push_random_tasks(8, 10, 400);
      wait_drained();

      // narrow and unmapped reads leave config_error clear
      write_ok(ADDR_STATUS, 32'h1C);
      read_reg(ADDR_ID, value, RESP_ERROR, 3'd0);
      read_reg(ADDR_ID, value, RESP_ERROR, 3'd1);
      read_reg(ADDR_STATUS, value, RESP_ERROR, 3'd0);
      read_reg(12'h020, value, RESP_ERROR);
      read_reg(12'h7FC, value, RESP_ERROR);
      poll_status(STATUS_CONFIG_ERROR, 1'b0, "config_error after refused reads", 1);

      // narrow and unmapped writes set it
      foreach (error_writes[i]) begin
        write_reg(error_writes[i].addr, error_writes[i].data, RESP_ERROR, resp, error_writes[i].size);
        poll_status(STATUS_CONFIG_ERROR, 1'b1, {"config_error after ", error_writes[i].name()}, 1);
        write_ok(ADDR_STATUS, 32'h10);
        poll_status(STATUS_CONFIG_ERROR, 1'b0, "config_error cleared", 1);
      end
      read_reg(ADDR_CTRL, value);
      read_reg(ADDR_ID, value);
      check_counters();
    endtask

    task automatic run_errors();
      core_config_t c = default_config();
      logic [31:0] status;
      bit resp;
      c.wg_size = {8'd1, 8'd3, 8'd20};
      configure(c);
      enable_launcher();

      // illegal sizes and empty grids among legal tasks
      push_random_tasks(6, 8, 512);
      push_task(make_task(3, 2, 1, 16385));
      push_random_tasks(4, 8, 256);
      push_task(make_task(0, 4, 2, 200));
      push_task(make_task(5, 0, 1, 0));
      push_task(make_task(2, 2, 0, 16384));
      push_random_tasks(4, 8, 256);
      push_task(make_task(1, 1, 1, 20000));
      push_task(make_task(0, 0, 0, 65535));
      push_random_tasks(6, 8, 512);
      wait_drained();
      poll_status(STATUS_SIZE_ERROR, 1'b1, "size_error");

      // clear in mid-traffic
      push_random_tasks(30, 12, 512);
      clk_wait(100);
      write_ok(ADDR_STATUS, 32'h04);
      poll_status(STATUS_SIZE_ERROR, 1'b0, "size_error cleared in mid-traffic", 1);
      wait_drained();
      check_no_errors();

      // bad completions on busy partitions
      for (int i = 0; i < 8; i++) begin
        int p;
        push_random_tasks(20, 12, 512);
        clk_wait(rng.range(30, 80));
        p = rng.range(0, PARTITIONS - 1);
        @(negedge clk);
        stray_cpl_slot[p] = 6'(SLOTS - 1);
        stray_cpl_request[p] = 1;
        poll_status(STATUS_COMPLETION_ERROR, 1'b1, "completion_error after a bad completion");
        write_ok(ADDR_STATUS, 32'h08);
        poll_status(STATUS_COMPLETION_ERROR, 1'b0, "completion_error cleared in mid-traffic", 1);
        wait_drained();
      end

      // stray credit and completion at a partition with no work
      disable_launcher();
      wait_idle();
      write_ok(ADDR_PART_MASK, 32'h04);
      enable_launcher();
      for (int i = 0; i < 12; i++) begin
        launch_task t = make_task(2, 1, 1, 64);
        push_task(t);
        wait_drained();
        clk_wait(i);
        @(negedge clk);
        if (i % 3 == 2) begin
          stray_credit_request[2] = 1;
        end else begin
          stray_cpl_slot[2] = 6'(t.slot);
          stray_cpl_request[2] = 1;
        end
        poll_status(STATUS_COMPLETION_ERROR, 1'b1, $sformatf("completion_error, stray %0d cycles after a finish", i));
        write_ok(ADDR_STATUS, 32'h08);
        poll_status(STATUS_COMPLETION_ERROR, 1'b0, "completion_error cleared", 1);
      end

      // strays at every closed root gate
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int kind = 0; kind < 2; kind++) begin
          clk_wait(40);
          @(negedge clk);
          if (kind == 0) begin
            stray_credit_request[p] = 1;
          end else begin
            stray_cpl_slot[p] = 6'(rng.range(0, 63));
            stray_cpl_request[p] = 1;
          end
          poll_status(STATUS_COMPLETION_ERROR, 1'b1, $sformatf("completion_error, stray %s at idle partition %0d",
                                                               kind == 0 ? "credit" : "completion", p));
          write_ok(ADDR_STATUS, 32'h08);
          poll_status(STATUS_COMPLETION_ERROR, 1'b0, "completion_error cleared", 1);
        end
      end

      // credits outstanding after the last release
      hold_credits = 1;
      push_task(make_task(2, 2, 1, 100));
      wait_drained();
      disable_launcher();
      repeat (4) begin
        hclk_wait(20);
        read_reg(ADDR_STATUS, status);
        if (status[STATUS_IDLE])
          fail("STATUS.idle read 1 with wave credits outstanding");
      end
      hold_credits = 0;
      wait_idle();
      enable_launcher();

      // completions around the end of a core reset, cycle 3 still ignored
      for (int i = -1; i < 4; i++) begin
        core_reset(CORE_RESET_CYCLES);
        clk_wait(FIRST_WORKING_CYCLE - 1 + i);
        stray_cpl_slot[5] = 6'(i + 1);
        stray_cpl_request[5] = 1;
        if (i < 0) begin
          hclk_wait(12);
          poll_status(STATUS_COMPLETION_ERROR, 1'b0, "completion_error from a completion in cycle 3 after reset", 1);
        end else begin
          poll_status(STATUS_COMPLETION_ERROR, 1'b1, $sformatf("completion_error, completion in cycle %0d after reset",
                                                               FIRST_WORKING_CYCLE + i));
        end
        write_ok(ADDR_STATUS, 32'h08);
        poll_status(STATUS_COMPLETION_ERROR, 1'b0, "completion_error cleared", 1);
        push_random_tasks(2, 4, 128);
        wait_drained();
      end

      // stray credit in the cycle before a first wave, measured from a task of the same shape
      begin
        launch_task probe;
        launch_task target;
        longint latency;
        c.mask = 8'h01;
        c.wg_size = {8'd1, 8'd1, 8'd32};
        c.credits = 6'd2;
        disable_launcher();
        configure(c);
        enable_launcher();
        probe = make_task(12, 1, 1, 0);
        push_task(probe);
        wait_drained();
        latency = probe.first_wave_cycle - probe.accept_cycle;
        hclk_wait(20);
        hold_credits = 1;
        target = make_task(12, 1, 1, 0);
        push_task(target);
        wait_accepted(target);
        // a request set at this falling edge puts cpl0_credit on the port in the cycle before the first wave
        while (cycle < target.accept_cycle + latency - 2)
          @(negedge clk);
        stray_credit_request[0] = 1;
        clk_wait(40);
        if (target.first_wave_cycle != target.accept_cycle + latency)
          fail($sformatf("first wave %0d cycles after acceptance, %0d before", target.first_wave_cycle
                         - target.accept_cycle, latency));
        if (target.waves_seen != 2)
          fail($sformatf("%0d waves with 2 credits and a stray credit before the first", target.waves_seen));
        poll_status(STATUS_COMPLETION_ERROR, 1'b1, "completion_error, stray credit in the cycle before a first wave");
        write_ok(ADDR_STATUS, 32'h08);
        poll_status(STATUS_COMPLETION_ERROR, 1'b0, "completion_error cleared", 1);
        hold_credits = 0;
        wait_drained();
        hclk_wait(20);
        check_no_errors();
      end
      write_ok(ADDR_STATUS, 32'h1C);
      read_reg(ADDR_STATUS, status);
      check_counters();
    endtask

    task automatic run_core_reset();
      core_config_t c = default_config();
      logic [31:0] value;
      bit resp;
      c.wg_size = {8'd1, 8'd3, 8'd10};
      configure(c);
      enable_launcher();
      for (int i = 0; i < 16; i++) begin
        launch_task target = make_task(4, 3, 1, 6 * 64);
        push_random_tasks(3, 8, 512);
        push_task(target);
        push_random_tasks(3, 8, 512);
        wait_accepted(target);
        clk_wait(i);
        keep_stale_beats = (i % 2 == 0);
        if (i == 5) begin
          fork
            core_reset(120);
            begin
              clk_wait(30);
              read_reg(ADDR_STATUS, value);
              if (!value[STATUS_CORE_IN_RESET])
                fail("STATUS.core_in_reset 0 during core reset");
              read_reg(ADDR_ID, value);
              write_ok(ADDR_STATUS, 32'h1C);
              read_reg(ADDR_CTRL, value);
            end
          join
        end else begin
          core_reset(CORE_RESET_CYCLES);
        end
        keep_stale_beats = 0;
        push_random_tasks(1, 4, 256);
        push_random_tasks(4, 8, 512);
        wait_drained();
        check_counters();
      end
      check_no_errors();
    endtask

    task automatic run_fabric_reset();
      core_config_t c;
      logic [31:0] value;
      bit resp;

      // fabric reset in mid-traffic, after one write and after two
      for (int i = 0; i < 2; i++) begin
        c = random_config(1);
        if (regs.enable)
          disable_launcher();
        configure(c);
        enable_launcher();
        if (i == 1)
          write_ok(ADDR_STATUS, 32'h1C);
        push_random_tasks(40, 12, 512);
        while (accepted_in_epoch < 8 + 4 * i)
          clk_wait(1);
        fabric_reset(FABRIC_RESET_CYCLES + i);
        read_reg(ADDR_CTRL, value);
        read_reg(ADDR_PART_MASK, value);
        read_reg(ADDR_WG_SIZE, value);
        read_reg(ADDR_WAVE_CREDITS, value);
        wait_idle();
        if (release_queue.size() != 0)
          fail("tasks still in flight at STATUS.idle after a fabric reset");
        clk_wait(50);
        configure(random_config(1));
        enable_launcher();
        wait_drained();
        check_counters();
      end

      // fabric reset right after an enable write
      for (int i = 0; i < 8; i++) begin
        disable_launcher();
        wait_idle();
        c.mask = 8'h5A;
        c.wg_size = {8'd2, 8'd3, 8'd4};
        c.credits = 6'd5;
        configure(c);
        push_random_tasks(4, 10, 300);
        clk_wait(20);
        shift_hclk_phase();
        enable_launcher();
        if (i % 4 != 0)
          hclk_wait(i % 4);
        #(real'(rng.range(0, 1000)) * hclk_period / 1000.0);
        fabric_reset(FABRIC_RESET_CYCLES);
        wait_idle(600);
        read_reg(ADDR_CTRL, value);
        read_reg(ADDR_WAVE_CREDITS, value);
        configure(random_config(1));
        enable_launcher();
        wait_drained();
      end

      // transfer in the first cycle after the fabric reset
      for (int i = 0; i < 4; i++) begin
        ahb_xfer x = new(1, ADDR_CTRL, 32'd1);
        disable_launcher();
        wait_idle();
        push_random_tasks(3, 6, 256);
        if (i == 0) begin
          fabric_reset(FABRIC_RESET_CYCLES, x);
        end else begin
          fabric_reset(FABRIC_RESET_CYCLES);
          hclk_wait(i - 1);
          ahb_queue.push_back(x);
        end
        ahb_finish(x);
        if (x.resp)
          fail($sformatf("CTRL write at edge %0d after the fabric reset answered ERROR", i));
        read_reg(ADDR_CTRL, value);
        wait_drained();
      end

      // TASKS_IN read at edge 0 after a fabric reset, with a record accepted in every cycle, once after a long
      // reset and then at several phases after the minimum one. No snapshot after the reset can have crossed
      // both ways by that data phase, so the read must return 0.
      rr_ready_percent = 100;
      for (int round = 0; round < 5; round++) begin
        int length = round == 0 ? 60 : FABRIC_RESET_CYCLES;
        ahb_xfer x = new(0, ADDR_TASKS_IN, 0);
        int accepted_before;
        realtime start;
        realtime age;
        c = default_config();
        c.wg_size = {8'd1, 8'd1, 8'd32};
        disable_launcher();
        configure(c);
        enable_launcher();
        accepted_before = accepted_in_epoch;
        for (int j = 0; j < 160 + 2 * length + 40; j++)
          push_task(make_task(1, 1, 1, 0));
        while (accepted_in_epoch < accepted_before + 160)
          clk_wait(1);
        clk_wait(round);
        accepted_before = accepted_in_epoch;
        start = $realtime;
        fabric_reset(length, x);
        ahb_finish(x);
        age = check_count_age(x);
        if (x.rdata != 0)
          fail($sformatf("TASKS_IN read %0d at edge 0 after a fabric reset of %0d cycles, before any snapshot after it",
                         x.rdata, length));
        $display("fabric reset of %0d cycles: %0d records accepted in %0.0f clk cycles, TASKS_IN at edge 0 read %0d%s", length,
                 accepted_in_epoch - accepted_before, ($realtime - start) / clk_period, x.rdata,
                 x.rdata == 0 ? "" : $sformatf(", %0.1f hclk cycles old", age));
        wait_idle(600);
        enable_launcher();
        wait_drained();
      end
      rr_ready_percent = 90;
      check_counters();
    endtask

    task automatic random_traffic(int cycles);
      rr_ready_percent = 70;
      completion_delay_max = 30;
      repeat (cycles / 20) begin
        if (record_queue.size() < 4)
          push_random_tasks(2, 12, 1024);
        clk_wait(20);
      end
    endtask

    task automatic recover();
      if (!regs.enable) begin
        wait_idle(600);
        configure(random_config(1));
        enable_launcher();
      end
      push_random_tasks(3, 6, 256);
      wait_drained();
    endtask

    task automatic run_both_resets();
      core_config_t c = random_config(1);
      configure(c);
      enable_launcher();

      // minimum lengths from traffic, alone and together
      for (int kind = 0; kind < 3; kind++) begin
        random_traffic(400);
        case (kind)
          0: core_reset(CORE_RESET_CYCLES);
          1: fabric_reset(FABRIC_RESET_CYCLES);
          default: both_resets();
        endcase
        recover();
        check_counters();
      end

      // each cycle of a configuration transfer
      for (int offset = 0; offset < 24; offset++) begin
        for (int kind = 0; kind < 3; kind++) begin
          if (regs.enable)
            disable_launcher();
          wait_idle(600);
          configure(random_config(1));
          push_random_tasks(1, 4, 128);
          shift_hclk_phase();
          enable_launcher();
          clk_wait(offset);
          case (kind)
            0: core_reset(CORE_RESET_CYCLES);
            1: fabric_reset(FABRIC_RESET_CYCLES);
            default: both_resets();
          endcase
          recover();
        end
      end
      check_counters();
    endtask

    task automatic run_limits();
      core_config_t c = default_config();
      logic [31:0] value;
      c.wg_size = {8'd1, 8'd1, 8'd32};
      configure(c);
      enable_launcher();

      // tracker full with the rasterizer stalled
      rr_hold = 1;
      for (int i = 0; i < TRACKER_ENTRIES + 12; i++)
        push_task(make_task(rng.range(1, 3), 1, 1, rng.percent(50) ? 0 : 64));
      while (accepted_in_epoch < TRACKER_ENTRIES)
        clk_wait(1);
      clk_wait(400);
      if (accepted_in_epoch != TRACKER_ENTRIES || record_queue.size() + (record_on_port != null) != 12)
        fail($sformatf("intake did not stall at a full tracker: %0d accepted", accepted_in_epoch));
      rr_hold = 0;
      wait_drained();
      check_counters();

      // every slot of one partition
      disable_launcher();
      wait_idle();
      write_ok(ADDR_PART_MASK, 32'h01);
      enable_launcher();
      hold_completions = 1;
      for (int i = 0; i < SLOTS + 6; i++)
        push_task(make_task(1, 1, 1, 0));
      // two records without payload wait in the intake once every slot is taken
      while (accepted_in_epoch < TRACKER_ENTRIES + 12 + SLOTS + 2)
        clk_wait(1);
      clk_wait(400);
      if (accepted_in_epoch != TRACKER_ENTRIES + 12 + SLOTS + 2)
        fail($sformatf("%0d records accepted with every slot of partition 0 in use", accepted_in_epoch
                       - TRACKER_ENTRIES - 12));
      if (waiting_by_draw.size() != 2)
        fail($sformatf("%0d tasks without waves with every slot in use, expected 2", waiting_by_draw.size()));
      hold_completions = 0;
      wait_drained();

      // largest payload, one partition and then all
      disable_launcher();
      wait_idle();
      write_ok(ADDR_PART_MASK, 32'h20);
      enable_launcher();
      push_task(make_task(16, 16, 2, MAX_PAYLOAD_BYTES));
      push_task(make_task(8, 8, 1, MAX_PAYLOAD_BYTES));
      push_task(make_task(4, 1, 1, 64));
      push_random_tasks(4, 8, 1024);
      wait_drained();
      disable_launcher();
      wait_idle();
      write_ok(ADDR_PART_MASK, 32'hFF);
      enable_launcher();
      push_task(make_task(32, 17, 1, MAX_PAYLOAD_BYTES));
      push_task(make_task(24, 2, 1, MAX_PAYLOAD_BYTES - 1));
      push_random_tasks(10, 16, 4096);
      wait_drained();

      // every partition drained after two single granules returned newest first: a task of 191 granules, then
      // one of 65 held at its credits; the first finishes before the second has read its payload once, and a
      // task of two granules takes the returned ones
      begin
        launch_task batch[$];
        launch_task first[$];
        launch_task reader[$];
        hold_completions = 1;
        for (int round = 0; round < 2; round++) begin
          push_batch(1, 1, 64, batch);
          wait_expanded(batch);
        end
        reverse_completions();
        hold_completions = 0;
        wait_drained();
        hold_completions = 1;
        push_batch(1, 1, 191 * 64, first);
        wait_expanded(first);
        hold_credits = 1;
        push_batch(32, 8, 65 * 64, reader);
        foreach (reader[i])
          while (reader[i].first_wave_cycle < 0)
            clk_wait(1);
        release_batch(first);
        foreach (first[i])
          while (!first[i].released)
            clk_wait(1);
        push_batch(1, 1, 128, batch);
        foreach (batch[i])
          while (batch[i].beat_cycles.size() < 2)
            clk_wait(1);
        clk_wait(8);
        hold_credits = 0;
        wait_expanded(reader);
        wait_expanded(batch);
        release_all();
        wait_drained();
        begin
          logic [7:0] spread [3] = '{default: '0};
          foreach (first[i]) begin
            spread[0][first[i].partition] = 1'b1;
            spread[1][reader[i].partition] = 1'b1;
            spread[2][batch[i].partition] = 1'b1;
          end
          if (spread[0] != 8'hFF || spread[1] != 8'hFF || spread[2] != 8'hFF)
            fail($sformatf("drained-list tasks reached partitions %b, %b and %b", spread[0], spread[1], spread[2]));
        end
      end
      check_counters();
      check_no_errors();
    endtask

    // four partitions of 32 slots take the whole tracker, so each round fills every slot of the masked ones
    task automatic fill_slots(logic [7:0] mask, int rounds);
      core_config_t c = default_config();
      c.mask = mask;
      c.wg_size = {8'd1, 8'd1, 8'd32};
      c.credits = 6'd24;
      if (regs.enable)
        disable_launcher();
      configure(c);
      enable_launcher();
      for (int p = 0; p < PARTITIONS; p++)
        slots_seen[p] = '0;
      for (int round = 0; round < rounds; round++) begin
        launch_task batch[$];
        hold_completions = 1;
        completion_delay_min = 4;
        completion_delay_max = 12;
        for (int i = 0; i < TRACKER_ENTRIES; i++) begin
          int granules = rng.range(1, 7);
          launch_task t = make_task(2 * granules, rng.range(1, 2), 1, 64 * granules - rng.range(0, 63));
          push_task(t);
          batch.push_back(t);
        end
        wait_expanded(batch);
        clk_wait(20);
        for (int p = 0; p < PARTITIONS; p++) begin
          int held = 0;
          foreach (batch[i])
            if (batch[i].partition == p)
              held++;
          if (held != (mask[p] ? SLOTS : 0))
            fail($sformatf("partition %0d holds %0d tasks of a full tracker, expected %0d", p, held,
                           mask[p] ? SLOTS : 0));
        end
        if (ti_task_ready)
          fail("ti_task_ready high with every tracker entry in use");
        check_counters();

        // shuffled release, slots reused
        shuffle_completions();
        hold_completions = 0;
        completion_delay_max = 200;
        for (int i = 0; i < 48; i++) begin
          int granules = rng.range(0, 7);
          push_task(make_task(rng.range(1, 4), rng.range(1, 3), 1, granules == 0 ? 0 : 64 * granules - rng.range(0, 63)));
        end
        wait_drained();
      end
      for (int p = 0; p < PARTITIONS; p++)
        if (mask[p] && slots_seen[p][SLOTS - 1:0] != {SLOTS{1'b1}})
          fail($sformatf("partition %0d used slots %h only", p, slots_seen[p]));
      check_counters();
    endtask

    // one wave credit lets completions return between the workgroups of a task
    task automatic slow_launch(logic [7:0] mask, int count);
      core_config_t c = default_config();
      c.mask = mask;
      c.wg_size = {8'd1, 8'd1, 8'd32};
      c.credits = 6'd1;
      disable_launcher();
      configure(c);
      enable_launcher();
      completion_delay_min = 1;
      completion_delay_max = 3;
      for (int i = 0; i < count; i++)
        push_task(make_task(rng.range(2, 6), 1, 1, rng.percent(50) ? 0 : rng.range(1, 128)));
      wait_drained();
      completion_delay_min = 4;
      completion_delay_max = 12;
      check_counters();
      check_no_errors();
    endtask

    task automatic run_slots();
      rr_ready_percent = 80;
      fill_slots(8'h0F, 2);
      fill_slots(8'hF0, 2);
      slow_launch(8'h0F, 200);
      slow_launch(8'hF0, 200);
      check_no_errors();
    endtask

    task automatic run_granules();
      core_config_t c = default_config();
      c.wg_size = {8'd1, 8'd1, 8'd32};
      c.credits = 6'd32;
      configure(c);
      enable_launcher();

      // 16 KB on every partition, past 4,095 workgroups
      for (int p = 0; p < PARTITIONS; p++)
        push_task(make_task(65, 64, 1, MAX_PAYLOAD_BYTES));
      wait_drained(40000);

      // held rounds, one task per partition
      for (int round = 0; round < 2; round++) begin
        launch_task batch[$];
        bit [7:0] taken = '0;
        hold_completions = 1;
        for (int p = 0; p < PARTITIONS; p++) begin
          launch_task t = make_task(32, 16, 1, MAX_PAYLOAD_BYTES - 64 * round);
          push_task(t);
          batch.push_back(t);
        end
        wait_expanded(batch);
        foreach (batch[i])
          if (batch[i].partition >= 0)
            taken[batch[i].partition] = 1;
        if (taken != 8'hFF)
          fail($sformatf("16 KB tasks went to partitions %b", taken));
        shuffle_completions();
        hold_completions = 0;
        wait_drained();
      end

      // single-granule tasks queued behind each other
      completion_delay_min = 4;
      completion_delay_max = 300;
      for (int i = 0; i < 1600; i++)
        push_task(make_task(20, 1, 1, rng.range(1, 64)));
      wait_drained(40000);

      // every granule in use, shuffled release under queued tasks
      hold_completions = 1;
      begin
        launch_task batch[$];
        for (int i = 0; i < TRACKER_ENTRIES; i++) begin
          launch_task t = make_task(32, 1, 1, 64 * 16 - rng.range(0, 63));
          push_task(t);
          batch.push_back(t);
        end
        wait_expanded(batch);
      end
      shuffle_completions();
      hold_completions = 0;
      for (int i = 0; i < 400; i++) begin
        int granules = rng.range(1, 4);
        push_task(make_task(24 * granules, 1, 1, 64 * granules - rng.range(0, 63)));
      end
      wait_drained(40000);
      completion_delay_max = 12;

      // every granule of every partition the last of a returned chain: single-granule tasks, each partition's
      // completions returned newest first, until every partition has taken 256 of them. These rounds come last so
      // that the phases above keep their stimulus; placed first, they let a wrong splice head in one slot pass.
      begin
        int taken [PARTITIONS] = '{default: 0};
        int fewest = 0;
        while (fewest < PARTITION_GRANULES) begin
          launch_task batch[$];
          hold_completions = 1;
          for (int i = 0; i < TRACKER_ENTRIES; i++) begin
            launch_task t = make_task(1, 1, 1, 64);
            push_task(t);
            batch.push_back(t);
          end
          wait_expanded(batch);
          foreach (batch[i])
            taken[batch[i].partition]++;
          reverse_completions();
          hold_completions = 0;
          wait_drained();
          fewest = taken[0];
          foreach (taken[p])
            if (taken[p] < fewest)
              fewest = taken[p];
        end
        $display("granules: at least %0d single-granule tasks on every partition", fewest);
      end

      // 16 KB on every partition, each slice read once
      for (int p = 0; p < PARTITIONS; p++)
        push_task(make_task(32, 16, 1, MAX_PAYLOAD_BYTES));
      wait_drained();
      check_counters();
      check_no_errors();
    endtask

  endclass

  sequencer steps;

  initial begin
    real value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("hclk_ns=%f", value))
      hclk_period = value;
    if ($value$plusargs("period_ns=%f", value))
      clk_period = value;
    rng = new(seed);
    regs = new();
    core_cfg = default_config();
    for (int p = 0; p < PARTITIONS; p++) begin
      part_task[p] = null;
      part_last_index[p] = -1;
      outstanding[p] = 0;
      cpl_owner[p] = null;
      credit_is_return[p] = 0;
      stray_cpl_request[p] = 0;
      stray_cpl_slot[p] = '0;
      stray_credit_request[p] = 0;
      first_wave_at[p] = -1;
      slots_seen[p] = '0;
    end
    $display("test %s, seed %0d, clk %0.4f ns, hclk %0.4f ns", test_name, seed, clk_period, hclk_period);

    steps = new();
    steps.start_up();
    case (test_name)
      "workload": steps.run_workload();
      "paced": steps.run_paced();
      "idle": steps.run_idle();
      "config": steps.run_config();
      "errors": steps.run_errors();
      "core_reset": steps.run_core_reset();
      "fabric_reset": steps.run_fabric_reset();
      "both_resets": steps.run_both_resets();
      "limits": steps.run_limits();
      "slots": steps.run_slots();
      "granules": steps.run_granules();
      default: fail({"unknown test ", test_name});
    endcase
    steps.clk_wait(20);
    finish_run();
  end

endmodule
