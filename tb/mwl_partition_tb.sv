`timescale 1ns/1ps
`include "mwl_params.vh"

module mwl_partition_tb;
  import mwl_partition_model::*;

  localparam int TASKS = `MWL_TASKS;
  localparam int RESET_CYCLES = 16;
  localparam int PARTITION_RESET_CYCLES = 4;
  localparam int RESET_SETTLE = 2;
  localparam int ERROR_LIMIT = 20;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         pw_valid;
  logic [511:0] pw_data;
  logic         tq_valid;
  logic [95:0]  tq_data;
  wire          fin_valid;
  wire  [6:0]   fin_seq;
  wire  [8:0]   fin_granules;
  wire          launch_done;
  wire          busy;
  wire          cpl_error;
  logic [2:0]   cfg_wg_waves;
  logic [5:0]   cfg_last_lanes;
  logic [5:0]   cfg_wave_credits;
  wire          wave_valid;
  wire  [5:0]   wave_slot;
  wire  [15:0]  wave_wg_x;
  wire  [15:0]  wave_wg_y;
  wire  [15:0]  wave_wg_z;
  wire  [6:0]   wave_local_base;
  wire  [5:0]   wave_lanes;
  wire          wave_last;
  wire  [31:0]  wave_draw_id;
  wire  [255:0] wave_payload;
  logic         cpl_valid;
  logic [5:0]   cpl_slot;
  logic         cpl_credit;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  mwl_partition dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pw_valid         (pw_valid),
    .pw_data          (pw_data),
    .tq_valid         (tq_valid),
    .tq_data          (tq_data),
    .fin_valid        (fin_valid),
    .fin_seq          (fin_seq),
    .fin_granules     (fin_granules),
    .launch_done      (launch_done),
    .busy             (busy),
    .cpl_error        (cpl_error),
    .cfg_wg_waves     (cfg_wg_waves),
    .cfg_last_lanes   (cfg_last_lanes),
    .cfg_wave_credits (cfg_wave_credits),
    .wave_valid       (wave_valid),
    .wave_slot        (wave_slot),
    .wave_wg_x        (wave_wg_x),
    .wave_wg_y        (wave_wg_y),
    .wave_wg_z        (wave_wg_z),
    .wave_local_base  (wave_local_base),
    .wave_lanes       (wave_lanes),
    .wave_last        (wave_last),
    .wave_draw_id     (wave_draw_id),
    .wave_payload     (wave_payload),
    .cpl_valid        (cpl_valid),
    .cpl_slot         (cpl_slot),
    .cpl_credit       (cpl_credit),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run settings
  string          test_name;
  int             seed;
  int             wg_waves;
  int             last_lanes;
  int             wave_credits;
  int             cycle_limit;
  partition_model model;
  longint unsigned random_state;

  // cycle bookkeeping
  event tick;
  int   rising_edges = 0;
  int   cycle = 0;
  bit   in_reset = 0;
  int   reset_start = 0;
  int   reset_end = -100;
  int   reset_count = 0;
  int   errors_shown = 0;
  bit   held[4] = '{default: 0};
  bit   busy_judged = 0;
  bit   busy_seen;
  bit   outputs_seen;

  // shader array
  int   credit_due[$];
  int   completion_due[$];
  int   completion_slot[$];
  bit   hold_credits;
  bit   hold_completions;
  int   credit_delay_min;
  int   credit_delay_max;
  int   completion_delay_min;
  int   completion_delay_max;

  // task source
  int   last_beat_cycle;
  int   last_record_cycle;
  int   next_seq;
  int   gap_percent;
  bit   abort;
  int   reset_at;
  int   reset_length;

  real period_ns;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit [511:0] random_beat();
    bit [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32 * word +: 32] = random32();
    return data;
  endfunction

  function automatic void fail(string text);
    model.log.add(cycle, text);
  endfunction

  // port inputs, seen as the partition samples them

  function automatic void take_inputs(int port_cycle);
    bit bad;
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_start = port_cycle;
        reset_count++;
        model.reset(port_cycle);
        shader_clear();
        held = '{default: 0};
      end
      return;
    end

    // the partition leaves reset one edge after rst_n rises, so nothing is taken in that cycle
    if (in_reset) begin
      in_reset = 0;
      reset_end = port_cycle;
      return;
    end
    if (pw_valid)
      model.beat(pw_data, port_cycle);
    if (tq_valid)
      model.record(tq_data, port_cycle);
    bad = 0;
    if (cpl_valid)
      bad |= model.completion(cpl_slot, port_cycle);
    if (cpl_credit)
      bad |= model.credit(port_cycle);
    if (bad)
      model.flag(port_cycle);
  endfunction

  // outputs

  function automatic void watch_outputs(int now);
    wave_t seen;
    bit    active;
    active = wave_valid || fin_valid || launch_done || cpl_error;
    if (in_reset || now <= reset_end + 1) begin
      if (now >= reset_start + RESET_SETTLE && (active || busy))
        fail($sformatf("output active during reset (wave %0d fin %0d launch %0d error %0d busy %0d)", wave_valid,
                       fin_valid, launch_done, cpl_error, busy));
      busy_judged = 0;
      return;
    end

    if (wave_valid) begin
      seen.slot = wave_slot;
      seen.wg_x = wave_wg_x;
      seen.wg_y = wave_wg_y;
      seen.wg_z = wave_wg_z;
      seen.local_base = wave_local_base;
      seen.lanes = wave_lanes;
      seen.last = wave_last;
      seen.draw_id = wave_draw_id;
      seen.payload = wave_payload;
      model.wave(seen, now);
      shader_take_wave(now, wave_slot, wave_last);
    end
    if (fin_valid)
      model.finish(fin_seq, fin_granules, now);
    if (launch_done)
      model.launch_pulse(now);
    if (cpl_error)
      model.error_pulse(now);
    if (scan_out != 8'd0)
      fail("scan_out active in functional mode");

    // busy is judged low one cycle later, once the work held in this cycle is known
    if (!busy && active)
      fail("busy low while driving a wave or pulse");
    if (!busy && held[1])
      fail("busy low two cycles after the partition held work");
    busy_judged = 1;
    busy_seen = busy;
    outputs_seen = active;
  endfunction

  function automatic void note_held(int port_cycle);
    held[3] = held[2];
    held[2] = held[1];
    held[1] = held[0];
    held[0] = model.holding();
    if (busy_judged && busy_seen && !outputs_seen && !(held[0] || held[1] || held[2] || held[3]))
      fail($sformatf("busy high in cycle %0d with no work held since cycle %0d", port_cycle, port_cycle - 3));
    busy_judged = 0;
  endfunction

  // shader array: one credit per wave, one completion per workgroup

  function automatic void shader_clear();
    credit_due.delete();
    completion_due.delete();
    completion_slot.delete();
  endfunction

  function automatic void shader_take_wave(int now, int slot, bit last);
    credit_due.push_back(hold_credits ? NEVER : now + pick(credit_delay_min, credit_delay_max));
    if (last) begin
      completion_due.push_back(hold_completions ? NEVER : now + pick(completion_delay_min, completion_delay_max));
      completion_slot.push_back(slot);
    end
  endfunction

  function automatic void shader_drive(int now);
    cpl_valid = 1'b0;
    cpl_credit = 1'b0;
    cpl_slot = random32();
    foreach (credit_due[index])
      if (credit_due[index] <= now) begin
        cpl_credit = 1'b1;
        credit_due.delete(index);
        break;
      end
    foreach (completion_due[index])
      if (completion_due[index] <= now) begin
        cpl_valid = 1'b1;
        cpl_slot = completion_slot[index];
        completion_due.delete(index);
        completion_slot.delete(index);
        break;
      end
  endfunction

  // releases held returns from a port cycle on; a negative count or slot means all of them
  function automatic void release_credits(int count, int due);
    foreach (credit_due[index])
      if (count != 0 && credit_due[index] == NEVER) begin
        credit_due[index] = due;
        count--;
      end
  endfunction

  // hands a held return to the test, which drives it itself
  function automatic bit take_credit();
    foreach (credit_due[index])
      if (credit_due[index] == NEVER) begin
        credit_due.delete(index);
        return 1;
      end
    return 0;
  endfunction

  function automatic bit take_completion(int slot);
    foreach (completion_due[index])
      if (completion_due[index] == NEVER && completion_slot[index] == slot) begin
        completion_due.delete(index);
        completion_slot.delete(index);
        return 1;
      end
    return 0;
  endfunction

  function automatic void release_completions(int slot, int count, int due);
    foreach (completion_due[index])
      if (count != 0 && completion_due[index] == NEVER && (slot < 0 || completion_slot[index] == slot)) begin
        completion_due[index] = due;
        count--;
      end
  endfunction

  always @(posedge clk)
    rising_edges++;

  // every falling edge after a rising one: judge what that edge produced, then drive the next port cycle
  // cycles count rising edges, since a clk that starts unknown or at 1 can fall at time 0 with no edge before it
  always @(negedge clk iff rising_edges > cycle) begin
    cycle = rising_edges;
    take_inputs(cycle - 1);
    if (!in_reset && cycle - 1 > reset_end)
      note_held(cycle - 1);
    watch_outputs(cycle);
    if (!in_reset)
      model.expire(cycle);
    while (model.log.messages.size() > 0) begin
      if (errors_shown < ERROR_LIMIT)
        $display("error: %s", model.log.messages[0]);
      errors_shown++;
      void'(model.log.messages.pop_front());
    end
    if (errors_shown >= ERROR_LIMIT || cycle > cycle_limit) begin
      if (cycle > cycle_limit)
        $display("error: watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    shader_drive(cycle);
    pw_valid = 1'b0;
    pw_data = random_beat();
    tq_valid = 1'b0;
    tq_data = {random32(), random32(), random32()};
    -> tick;
  end

  // task source, keeping the top's promises to the partition

  task automatic step();
    @(tick);
    if (cycle >= reset_at)
      pulse_reset();
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      step();
      if (abort)
        return;
    end
  endtask

  // returns in the cycle in which rst_n is high again, with completions and credits that must be ignored
  task automatic pulse_reset();
    reset_at = NEVER;
    for (int index = 0; index < reset_length; index++) begin
      if (index > 0)
        @(tick);
      rst_n = 1'b0;
      pw_valid = 1'b0;
      tq_valid = 1'b0;
      cpl_valid = random32() % 2;
      cpl_credit = random32() % 2;
    end
    @(tick);
    rst_n = 1'b1;
    cpl_valid = 1'b1;
    cpl_credit = 1'b1;
    abort = 1;
    last_beat_cycle = -100;
    last_record_cycle = -100;
  endtask

  function automatic record_t make_record(int grid_x, int grid_y, int grid_z, int granules);
    record_t record;
    record.grid_x = grid_x;
    record.grid_y = grid_y;
    record.grid_z = grid_z;
    record.draw_id = random32();
    record.seq = next_seq;
    record.granules = granules;
    next_seq = (next_seq + 1) % 128;
    return record;
  endfunction

  task automatic send_task(record_t record);
    bit [511:0] data;

    // slot and granule credits
    while (model.slots_held(cycle) >= TASKS || model.granules_held(cycle) + record.granules > GRANULE_COUNT) begin
      step();
      if (abort)
        return;
    end

    // beats back to back only while no other task holds a granule
    for (int index = 0; index < record.granules; index++) begin
      while (cycle <= last_record_cycle
             || cycle < last_beat_cycle + (model.granules_of_tasks(cycle - 1) == 0 ? 1 : 2)
             || (index > 0 && pick(1, 100) <= gap_percent)) begin
        step();
        if (abort)
          return;
      end
      data = random_beat();
      pw_valid = 1'b1;
      pw_data = data;
      last_beat_cycle = cycle;
      step();
      if (abort)
        return;
    end

    // record after its last beat, two cycles from the previous one
    while (cycle <= last_beat_cycle || cycle < last_record_cycle + 2 || pick(1, 100) <= gap_percent) begin
      step();
      if (abort)
        return;
    end
    tq_valid = 1'b1;
    tq_data = pack_record(record);
    last_record_cycle = cycle;
    step();
  endtask

  task automatic send(int grid_x, int grid_y, int grid_z, int granules);
    send_task(make_record(grid_x, grid_y, grid_z, granules));
  endtask

  task automatic wait_idle(int limit);
    int calm = 0;
    for (int count = 0; count < limit; count++) begin
      if (model.quiet() && !busy && credit_due.size() == 0 && completion_due.size() == 0)
        calm++;
      else
        calm = 0;
      if (calm >= 3)
        return;
      step();
    end
    fail("partition did not go idle");
  endtask

  task automatic wait_expanded(int limit);
    for (int count = 0; count < limit && model.pending.size() > 0; count++)
      step();
    if (model.pending.size() > 0)
      fail($sformatf("%0d tasks still expanding", model.pending.size()));
  endtask

  function automatic launch_task newest_task();
    return model.live[model.live.size() - 1];
  endfunction

  function automatic void set_shader(int credit_min, int credit_max, int completion_min, int completion_max);
    credit_delay_min = credit_min;
    credit_delay_max = credit_max;
    completion_delay_min = completion_min;
    completion_delay_max = completion_max;
  endfunction

  // runs

  task automatic run_basic();
    int shapes[14][4] = '{'{1, 1, 1, 0}, '{1, 1, 1, 1}, '{2, 1, 1, 2}, '{1, 3, 1, 3}, '{1, 1, 4, 1},
                          '{3, 2, 2, 5}, '{5, 1, 1, 8}, '{2, 2, 1, 16}, '{1, 1, 1, 256}, '{7, 3, 1, 64},
                          '{1, 2, 3, 0}, '{4, 4, 1, 33}, '{9, 1, 1, 1}, '{2, 1, 2, 255}};
    int tasks_sent = 0;
    set_shader(1, 3, 1, 6);
    foreach (shapes[index]) begin
      wait_idle(3000);
      idle_cycles(pick(0, 4));
      send(shapes[index][0], shapes[index][1], shapes[index][2], shapes[index][3]);
      tasks_sent++;
    end
    repeat (16) begin
      wait_idle(3000);
      idle_cycles(pick(0, 4));
      send(pick(1, 6), pick(1, 4), pick(1, 3), pick(0, 3) == 0 ? 0 : pick(1, 40));
      tasks_sent++;
    end
    wait_idle(3000);
    if (model.first_wave_tasks != tasks_sent)
      fail($sformatf("%0d of %0d tasks found the partition idle", model.first_wave_tasks, tasks_sent));
    $display("FIGURE first_wave_cycles %0d", model.first_wave_worst);
  endtask

  task automatic run_stream();
    int         count;
    int         granule_limit;
    int         granules;
    int         groups;
    int         grid_y;
    int         grid_z;
    int         first;
    int         last;
    longint     waves;
    int         rate;
    launch_task entry;
    count = 300;
    granule_limit = 6;
    void'($value$plusargs("tasks=%d", count));
    void'($value$plusargs("granules=%d", granule_limit));
    set_shader(0, 4, 0, 24);
    model.keep_history = 1;
    for (int index = 0; index < count; index++) begin
      granules = pick(0, 9) < 4 ? 0 : pick(1, granule_limit);
      groups = (2 * granules + 3 + pick(0, 24) + wg_waves - 1) / wg_waves;
      grid_z = pick(1, 2);
      grid_y = pick(1, 3);
      send((groups + grid_y * grid_z - 1) / (grid_y * grid_z), grid_y, grid_z, granules);
    end
    wait_idle(20000);

    // steady state leaves out the first and last tasks
    first = model.history[20].first_wave_cycle;
    last = model.history[count - 21].last_wave_cycle;
    waves = 0;
    for (int index = 20; index <= count - 21; index++) begin
      entry = model.history[index];
      waves += entry.waves_total;
    end
    rate = int'(waves * 1000 / (last - first + 1));
    $display("stream: %0d waves in %0d cycles", waves, last - first + 1);
    $display("FIGURE stream_waves_per_kcycle %0d", rate);

    // fewer credits than the round trip of a credit limit the rate by design
    if (wave_credits >= 16 && rate < 990)
      fail($sformatf("steady-state rate %0d waves per 1000 cycles, below one wave per cycle", rate));

    // a task whose slices wrap, queued behind one with an odd number of waves where the workgroup size allows,
    // with the beats of a third task arriving at each offset
    for (int granules_first = 1; granules_first <= 3; granules_first++)
      for (int granules_second = 1; granules_second <= 2; granules_second++)
        for (int granules_third = 1; granules_third <= 3; granules_third++)
          for (int delay = 0; delay <= 4; delay++) begin
            int groups_first = 1;
            int groups_second = 1;
            while (groups_first * wg_waves <= 2 * granules_first || (groups_first * wg_waves) % 2 != wg_waves % 2)
              groups_first++;
            while (groups_second * wg_waves < 2 * granules_second + 3)
              groups_second++;
            wait_idle(2000);
            send(groups_first, 1, 1, granules_first);
            send(groups_second, 1, 1, granules_second);
            idle_cycles(delay);
            send(1, 1, 1, granules_third);
          end
    wait_idle(2000);
  endtask

  task automatic run_limits();
    int         freed[$];
    int         slot;
    longint     waves_before;
    launch_task entry;
    set_shader(1, 2, 1, 6);

    // every slot in use
    hold_completions = 1;
    for (int index = 0; index < TASKS; index++)
      send(1, 1, 1, index % 2);
    wait_expanded(4000);
    idle_cycles(10);
    for (slot = 0; slot < TASKS; slot++) begin
      entry = model.owner_of(slot);
      if (entry == null || entry.fin_seen)
        fail($sformatf("slot %0d not in use with every slot taken", slot));
    end
    if (!busy)
      fail("busy low with every slot in use");

    // freed slots are taken again lowest first
    while (freed.size() < 12) begin
      slot = pick(0, TASKS - 1);
      foreach (freed[index])
        if (freed[index] == slot)
          slot = -1;
      if (slot >= 0) begin
        freed.push_back(slot);
        release_completions(slot, 1, cycle + pick(1, 30));
      end
    end
    idle_cycles(60);
    for (int index = 0; index < 12; index++)
      send(1, 1, 1, 2);
    wait_expanded(2000);
    hold_completions = 0;
    release_completions(-1, -1, cycle + 1);
    wait_idle(4000);

    // every granule in use
    hold_completions = 1;
    for (int index = 0; index < 4; index++)
      send(8, 4, 1, 64);
    wait_expanded(4000);
    idle_cycles(10);
    if (model.granules_held(cycle) != GRANULE_COUNT)
      fail("granules not all in use");
    entry = model.live[model.live.size() - 3];
    release_completions(entry.slot, -1, cycle + 1);
    send(8, 4, 1, 64);
    wait_expanded(4000);
    hold_completions = 0;
    release_completions(-1, -1, cycle + 1);
    wait_idle(4000);

    // one task with all the payload, then one with none
    send(13, 12, 1, 256);
    send(2, 1, 1, 0);
    wait_idle(8000);

    // credits exhausted
    hold_credits = 1;
    waves_before = model.waves_seen;
    send(5, 2, 1, 3);
    idle_cycles(40);
    if (model.waves_seen - waves_before != wave_credits)
      fail($sformatf("%0d waves with %0d credits withheld", model.waves_seen - waves_before, wave_credits));
    for (int index = 1; index <= 4; index++) begin
      release_credits(1, cycle + 1);
      idle_cycles(30);
      if (model.waves_seen - waves_before != wave_credits + index)
        fail($sformatf("%0d waves after %0d credits returned", model.waves_seen - waves_before, index));
    end
    hold_credits = 0;
    release_credits(-1, cycle + 1);
    wait_idle(4000);

    // every slot reports a finish of 255 granules and one of 256, the other slots held by tasks without payload
    gap_percent = 0;
    hold_completions = 1;
    for (int index = 0; index < TASKS; index++)
      send(1, 1, 1, 0);
    wait_expanded(4000);
    for (slot = 0; slot < TASKS; slot++) begin
      release_completions(slot, 1, cycle + 1);
      for (int granules = GRANULE_COUNT - 1; granules <= GRANULE_COUNT; granules++) begin
        send(1, 1, 1, granules);
        entry = newest_task();
        wait_expanded(2000);
        if (entry.slot != slot)
          fail($sformatf("task of %0d granules in slot %0d, expected %0d", granules, entry.slot, slot));
        release_completions(entry.slot, 1, cycle + 1);
      end
      send(1, 1, 1, 0);
    end
    wait_expanded(2000);
    hold_completions = 0;
    release_completions(-1, -1, cycle + 1);
    wait_idle(4000);
  endtask

  task automatic run_refcap();
    launch_task first;
    launch_task entry;
    launch_task previous;
    longint     waves_before;
    set_shader(1, 1, 0, 3);
    model.keep_history = 1;
    hold_completions = 1;
    send(4100, 2, 1, 3);
    send(3, 1, 1, 1);
    first = model.history[0];
    for (int count = 0; count < (COUNT_LIMIT + 200) * wg_waves && first.launched < COUNT_LIMIT; count++)
      step();
    idle_cycles(60);
    waves_before = model.waves_seen;
    if (first.outstanding() != COUNT_LIMIT)
      fail($sformatf("expansion held at %0d outstanding workgroups", first.outstanding()));
    $display("refcap: held at %0d outstanding workgroups", first.outstanding());

    // one completion lets exactly one more workgroup start
    release_completions(first.slot, 1, cycle + 1);
    idle_cycles(40);
    if (model.waves_seen != waves_before + wg_waves || first.outstanding() != COUNT_LIMIT)
      fail($sformatf("%0d waves after one completion at the cap", model.waves_seen - waves_before));

    hold_completions = 0;
    release_completions(-1, -1, cycle + 1);
    wait_idle(30000);
    if (model.fin.matched != 2)
      fail($sformatf("%0d finishes for two tasks", model.fin.matched));
    $display("refcap: peak %0d outstanding, finish %0d cycles after the last completion", model.outstanding_peak,
             model.fin.offset);

    // every slot past 1,024 outstanding workgroups in turn; the lower slots hold one task each, and a slot's
    // completions return while the next slot fills
    hold_completions = 1;
    previous = null;
    for (int slot = 0; slot < TASKS; slot++) begin
      send(1025, 1, 1, 0);
      entry = newest_task();
      if (previous != null) begin
        release_completions(previous.slot, -1, cycle + 1);
        for (int count = 0; count < 4000 && !previous.fin_seen; count++)
          step();
        send(1, 1, 1, 0);
      end
      for (int count = 0; count < 4000 && entry.launched < entry.workgroups; count++)
        step();
      if (entry.slot != slot || entry.outstanding() != entry.workgroups)
        fail($sformatf("slot %0d: %0d of %0d workgroups outstanding in slot %0d", slot, entry.outstanding(),
                       entry.workgroups, entry.slot));
      previous = entry;
    end
    hold_completions = 0;
    release_completions(-1, -1, cycle + 1);
    wait_idle(4000);
    $display("refcap: %0d slots held past 1,024 outstanding workgroups", TASKS);
  endtask

  task automatic run_collide();
    int         latency;
    int         seen;
    int         groups;
    launch_task entry;
    bit [5:0]   slot;
    int         matched;

    // a workgroup starts in the cycle a completion for the same slot arrives
    set_shader(1, 1, 1, 1);
    hold_credits = 1;
    hold_completions = 1;
    latency = -1;
    for (int groups_run = 2; groups_run <= 3; groups_run++)
      for (int offset = -8; offset <= 3; offset++) begin
        wait_idle(2000);
        send(groups_run, 1, 1, pick(0, 2));
        entry = newest_task();
        seen = model.waves_seen;
        groups = 0;
        while (groups < groups_run) begin
          step();
          if (model.waves_seen > seen) begin
            seen++;
            release_credits(1, cycle + 1);
            if (groups == 1 && latency < 0)
              latency = cycle - entry.first_wave_cycle - 1;
            if (groups == groups_run - 1)
              release_completions(entry.slot, 1, cycle + 1);
            else if (latency < 0)
              release_completions(entry.slot, 1, cycle + 40);
            else
              release_completions(entry.slot, 1, cycle + 1 + latency + offset < cycle + 1 ? cycle + 1
                                                   : cycle + 1 + latency + offset);
            groups++;
          end
          if (cycle > entry.record_cycle + 400)
            break;
        end
      end
    wait_idle(2000);
    $display("collide: credit to next wave %0d cycles", latency);

    // completion and credit in the cycle of the wave itself
    for (int task_index = 0; task_index < 4; task_index++) begin
      send(task_index + 1, 2, 1, task_index);
      entry = newest_task();
      seen = model.waves_seen;
      while (entry.waves_issued < entry.waves_total && cycle < entry.record_cycle + 400) begin
        step();
        if (model.waves_seen > seen) begin
          seen = model.waves_seen;
          if (take_completion(entry.slot)) begin
            cpl_valid = 1'b1;
            cpl_slot = entry.slot;
          end
          if (task_index % 2 == 1)
            release_credits(1, cycle + 1);
          else if (take_credit())
            cpl_credit = 1'b1;
        end
      end
      wait_idle(400);
    end

    // a beat takes a granule while a finished chain is spliced back
    hold_credits = 0;
    for (int offset = -4; offset <= 6; offset++) begin
      wait_idle(2000);
      hold_completions = 1;
      send(1, 1, 1, 3);
      entry = newest_task();
      wait_expanded(200);
      release_completions(entry.slot, 1, cycle + 6);
      idle_cycles(6 + offset);
      send(1, 1, 1, 4);
      wait_expanded(200);
      hold_completions = 0;
      release_completions(-1, -1, cycle + 1);
    end

    // the same with one granule left, which the beat takes before the chain returns
    for (int offset = 1; offset <= 2; offset++) begin
      wait_idle(2000);
      hold_completions = 1;
      send(1, 1, 1, 200);
      send(1, 1, 1, 55);
      entry = model.live[model.live.size() - 2];
      wait_expanded(200);
      release_completions(entry.slot, 1, cycle + 6);
      idle_cycles(6 + offset);
      send(1, 1, 1, 1);
      wait_expanded(200);
      hold_completions = 0;
      release_completions(-1, -1, cycle + 1);
    end

    // every granule the last of a returned chain, one granule per task and the newest returned first, so that
    // the free list runs against the order of allocation
    for (int round = 0; round < GRANULE_COUNT / TASKS; round++) begin
      launch_task round_tasks[$];
      wait_idle(2000);
      hold_completions = 1;
      for (int index = 0; index < TASKS; index++) begin
        send(1, 1, 1, 1);
        round_tasks.push_back(newest_task());
      end
      wait_expanded(2000);
      hold_completions = 0;
      foreach (round_tasks[index])
        release_completions(round_tasks[index].slot, 1, cycle + TASKS - index);
    end

    // every granule still reachable, each slice read once
    wait_idle(2000);
    send(32, 16, 1, 256);
    wait_idle(4000);

    // two single granules returned newest first, then every granule in use; the oldest task finishes while the
    // newest still reads, and the next task takes the returned granules
    hold_completions = 1;
    send(1, 1, 1, 1);
    send(1, 1, 1, 1);
    wait_expanded(200);
    release_completions(newest_task().slot, 1, cycle + 1);
    release_completions(model.live[model.live.size() - 2].slot, 1, cycle + 2);
    wait_idle(2000);
    hold_completions = 1;
    for (int index = 0; index < 3; index++)
      send(1, 1, 1, 64);
    entry = model.live[model.live.size() - 3];
    send(256, 1, 1, 64);
    for (int count = 0; count < 200 && entry.waves_issued < entry.waves_total; count++)
      step();
    release_completions(entry.slot, 1, cycle + 1);
    send(1, 1, 1, 64);
    wait_expanded(4000);
    hold_completions = 0;
    release_completions(-1, -1, cycle + 1);
    wait_idle(2000);

    // dropped completions and credits
    matched = model.error.matched;
    cpl_valid = 1'b1;
    cpl_slot = 6'd5;
    idle_cycles(12);
    cpl_credit = 1'b1;
    idle_cycles(12);
    cpl_valid = 1'b1;
    cpl_slot = 6'd63;
    cpl_credit = 1'b1;
    idle_cycles(12);
    if (model.error.matched != matched + 3)
      fail("dropped completion or credit not flagged once");

    // the dropped credit added none
    hold_credits = 1;
    hold_completions = 1;
    seen = model.waves_seen;
    send(3, 1, 1, 1);
    entry = newest_task();
    idle_cycles(30);
    if (model.waves_seen - seen != wave_credits)
      fail($sformatf("%0d waves with %0d credits after a dropped credit", model.waves_seen - seen, wave_credits));
    slot = entry.slot;

    // count zero on a valid slot
    release_completions(slot, 1, cycle + 1);
    idle_cycles(10);
    cpl_valid = 1'b1;
    cpl_slot = slot;
    idle_cycles(10);

    // a good credit with a bad completion
    release_credits(1, cycle + 1);
    step();
    cpl_valid = 1'b1;
    cpl_slot = slot + 6'd1;
    idle_cycles(12);

    // a good completion with a bad credit, once every credit is back
    release_credits(1, cycle + 1);
    idle_cycles(12);
    release_credits(1, cycle + 1);
    idle_cycles(12);
    release_completions(slot, 1, cycle + 1);
    step();
    cpl_credit = 1'b1;
    idle_cycles(12);

    // the rest of the task, then a completion after its finish
    hold_credits = 0;
    hold_completions = 0;
    release_credits(-1, cycle + 1);
    release_completions(-1, -1, cycle + 1);
    wait_idle(400);
    cpl_valid = 1'b1;
    cpl_slot = slot;
    idle_cycles(12);
    if (model.error.matched != matched + 7)
      fail($sformatf("%0d dropped completions or credits flagged, 7 sent", model.error.matched - matched));
    wait_idle(400);
  endtask

  // a credit in cycle due, before a wave (offset < 0) or in the wave's own cycle
  task automatic stray_credit(int due, int offset);
    while (cycle < due)
      step();
    if (offset < 0)
      cpl_credit = 1'b1;
    else if (take_credit())
      cpl_credit = 1'b1;
    else
      fail("no wave in the cycle of its credit");
    idle_cycles(20);
  endtask

  task automatic run_stray();
    launch_task entry;
    int         latency;
    int         resume;
    int         returned_at;
    int         due;
    int         matched;
    longint     waves_before;
    set_shader(1, 3, 1, 4);

    // delays of an idle partition from a record to its first wave and from a credit to the next wave
    hold_credits = 1;
    send(12, 1, 1, 0);
    entry = newest_task();
    idle_cycles(20);
    latency = entry.first_wave_cycle - entry.record_cycle;
    waves_before = model.waves_seen;
    release_credits(1, cycle + 1);
    returned_at = cycle + 1;
    while (model.waves_seen == waves_before && cycle < returned_at + 20)
      step();
    resume = cycle - returned_at;
    hold_credits = 0;
    release_credits(-1, cycle + 1);
    wait_idle(400);
    $display("stray: first wave %0d cycles after its record, next wave %0d cycles after a credit", latency, resume);

    // a credit before the first wave is dropped, one in the cycle of the wave is taken
    for (int offset = -3; offset <= 0; offset++) begin
      matched = model.error.matched;
      hold_credits = 1;
      send(12, 1, 1, 0);
      entry = newest_task();
      due = entry.record_cycle + latency + offset;
      stray_credit(due, offset);
      if (entry.first_wave_cycle != entry.record_cycle + latency)
        fail($sformatf("first wave %0d cycles after its record, %0d before", entry.first_wave_cycle
                       - entry.record_cycle, latency));
      if (entry.waves_issued != wave_credits + (offset < 0 ? 0 : 1))
        fail($sformatf("%0d waves with %0d credits and a credit %0d cycles from the first wave",
                       entry.waves_issued, wave_credits, offset));
      if (model.error.matched != matched + (offset < 0 ? 1 : 0))
        fail($sformatf("credit %0d cycles from the first wave: %0d cpl_error", offset, model.error.matched - matched));
      hold_credits = 0;
      release_credits(-1, cycle + 1);
      wait_idle(400);
    end

    // every issued wave's credit back, then a credit in the cycle before the next wave or in its cycle
    if (resume < 3)
      fail($sformatf("next wave %0d cycles after a credit, too soon to place a credit between", resume));
    for (int offset = -1; offset <= 0; offset++) begin
      matched = model.error.matched;
      hold_credits = 1;
      send(12, 1, 1, 0);
      entry = newest_task();
      idle_cycles(20);
      release_credits(wave_credits, cycle + 1);
      returned_at = cycle + 1;
      due = returned_at + resume + offset;
      stray_credit(due, offset);
      if (entry.waves_issued != 2 * wave_credits + (offset < 0 ? 0 : 1))
        fail($sformatf("%0d waves with %0d credits returned and a credit %0d cycles from the next wave",
                       entry.waves_issued, wave_credits, offset));
      if (model.error.matched != matched + (offset < 0 ? 1 : 0))
        fail($sformatf("credit %0d cycles from the next wave: %0d cpl_error", offset, model.error.matched - matched));
      hold_credits = 0;
      release_credits(-1, cycle + 1);
      wait_idle(400);
    end
  endtask

  task automatic run_reset();
    launch_task entry;
    longint     waves_before;
    int         matched;
    set_shader(0, 3, 0, 20);
    for (int round = 0; round < 6; round++) begin
      reset_length = round % 2 == 0 ? PARTITION_RESET_CYCLES : RESET_CYCLES;
      reset_at = cycle + (round == 1 ? 40 : pick(30, 300));
      abort = 0;
      while (!abort) begin
        if (round == 1)
          send(6, 1, 1, 60);
        else
          send(pick(1, 4), pick(1, 2), 1, pick(0, 3) == 0 ? 0 : pick(1, 12));
      end
      abort = 0;
      step();

      // first cycle in which the partition takes inputs again
      matched = model.error.matched;
      case (round % 3)
        0: begin
          send(2, 1, 1, 0);
          if (newest_task().record_cycle != reset_end + 1)
            fail("record not sent in the first cycle after reset");
        end
        1: begin
          send(3, 1, 1, 256);
          if (last_beat_cycle != reset_end + 256)
            fail("beats not sent from the first cycle after reset");
        end
        default: begin
          cpl_valid = 1'b1;
          cpl_slot = pick(0, TASKS - 1);
          step();
          hold_completions = 1;
          for (int index = 0; index < TASKS; index++)
            send(1, 1, 1, 0);
          wait_expanded(2000);
          for (int slot = 0; slot < TASKS; slot++) begin
            entry = model.owner_of(slot);
            if (entry == null || entry.fin_seen)
              fail($sformatf("slot %0d not taken after reset", slot));
          end
          hold_completions = 0;
          release_completions(-1, -1, cycle + 1);
          if (model.error.matched != matched + 1)
            fail("completion for a slot of a dropped task not flagged");
        end
      endcase
      wait_idle(6000);

      // every credit back after the reset
      hold_credits = 1;
      waves_before = model.waves_seen;
      send(4, 2, 1, 2);
      idle_cycles(40);
      if (model.waves_seen - waves_before != wave_credits)
        fail($sformatf("%0d waves with %0d credits after reset", model.waves_seen - waves_before, wave_credits));
      hold_credits = 0;
      release_credits(-1, cycle + 1);
      wait_idle(2000);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    pw_valid = 1'b0;
    pw_data = '0;
    tq_valid = 1'b0;
    tq_data = '0;
    cpl_valid = 1'b0;
    cpl_slot = '0;
    cpl_credit = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reset_length = RESET_CYCLES;
    hold_credits = 0;
    hold_completions = 0;
    last_beat_cycle = -100;
    last_record_cycle = -100;
    next_seq = 0;
    gap_percent = 0;
    abort = 0;
    reset_at = NEVER;
    shader_clear();

    test_name = "basic";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 17) ^ longint'(seed);
    case (test_name)
      "basic":   begin wg_waves = 3; last_lanes = 7;  wave_credits = 16; cycle_limit = 20000; gap_percent = 30; end
      "stream":  begin wg_waves = 2; last_lanes = 32; wave_credits = 16; cycle_limit = 30000; end
      "limits":  begin wg_waves = 4; last_lanes = 32; wave_credits = 3;  cycle_limit = 60000; gap_percent = 20; end
      "refcap":  begin wg_waves = 1; last_lanes = 9;  wave_credits = 16; cycle_limit = 80000; end
      "collide": begin wg_waves = 1; last_lanes = 20; wave_credits = 1;  cycle_limit = 40000; end
      "reset":   begin wg_waves = 4; last_lanes = 5;  wave_credits = 8;  cycle_limit = 40000; end
      "stray":   begin wg_waves = 1; last_lanes = 32; wave_credits = 2;  cycle_limit = 10000; end
      default: begin
        $display("error: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    void'($value$plusargs("wg_waves=%d", wg_waves));
    void'($value$plusargs("last_lanes=%d", last_lanes));
    void'($value$plusargs("wave_credits=%d", wave_credits));
    void'($value$plusargs("gaps=%d", gap_percent));
    cfg_wg_waves = wg_waves;
    cfg_last_lanes = last_lanes;
    cfg_wave_credits = wave_credits;
    model = new(TASKS, wg_waves, last_lanes, wave_credits);
    set_shader(1, 2, 1, 4);
    $display("test %s seed %0d: %0d slots, %0d waves per workgroup, %0d lanes in the last, %0d credits", test_name,
             seed, TASKS, wg_waves, last_lanes, wave_credits);

    // reset from time 0
    repeat (RESET_CYCLES) @(tick);
    rst_n = 1'b1;
    @(tick);

    case (test_name)
      "basic":   run_basic();
      "stream":  run_stream();
      "limits":  run_limits();
      "refcap":  run_refcap();
      "collide": run_collide();
      "reset":   run_reset();
      "stray":   run_stray();
      default: ;
    endcase
    wait_idle(2000);
    idle_cycles(8);

    $display("%0d cycles, %0d tasks, %0d waves, %0d finishes, %0d launch_done, %0d cpl_error, %0d resets", cycle,
             model.task_count, model.waves_seen, model.fin.matched, model.launch.matched, model.error.matched,
             reset_count - 1);
    if (model.log.count > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
