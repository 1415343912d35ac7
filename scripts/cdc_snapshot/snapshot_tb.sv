`timescale 1ns/1ps

module snapshot_tb;

  localparam int PHASES = 48;
  localparam int RESET_CYCLES = 16;
  localparam real CLK_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 2.5;

  // the core reset falls this far after a snapshot take, one step further in each phase, and hclk slips
  // against clk by an amount prime to the clk period, so every phase meets the two clocks differently
  localparam real RESET_STEP = 0.16;
  localparam real HCLK_SLIP = 0.37;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg async_rst_n = 1'b0;
  reg hresetn = 1'b0;
  real hclk_stretch = 0.0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.3;
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0 + hclk_stretch) hclk = 1'b0;
      hclk_stretch = 0.0;
    end
  end

  wire rst_n;
  wire hclk_rst_n;

  mwl_reset_sync u_core_reset (.clk(clk), .async_rst_n(async_rst_n), .rst_n(rst_n));
  mwl_reset_sync u_fabric_reset (.clk(hclk), .async_rst_n(hresetn), .rst_n(hclk_rst_n));

  // task counts, cleared by the core reset as the intake's and tracker's are
  reg  [31:0] step = 32'd0;
  wire [31:0] tasks_in = step * 32'h9E37_79B9;
  wire [31:0] tasks_out = step * 32'h85EB_CA6B;

  always @(posedge clk) begin
    if (!rst_n)
      step <= 32'd0;
    else
      step <= step + 32'd1;
  end

  wire [31:0] tasks_in_snapshot;
  wire [31:0] tasks_out_snapshot;

  mwl_cfg_cdc dut (
    .hclk                    (hclk),
    .hclk_rst_n              (hclk_rst_n),
    .ctrl_enable             (1'b0),
    .part_mask               (8'hff),
    .wg_last_index           (7'd31),
    .wave_credits            (6'd16),
    .config_write            (1'b0),
    .clear_size              (1'b0),
    .clear_completion        (1'b0),
    .status_idle             (),
    .status_core_in_reset    (),
    .status_size_error       (),
    .status_completion_error (),
    .tasks_in_snapshot       (tasks_in_snapshot),
    .tasks_out_snapshot      (tasks_out_snapshot),
    .clk                     (clk),
    .rst_n                   (rst_n),
    .core_empty              (1'b1),
    .size_error_event        (1'b0),
    .completion_error_event  (1'b0),
    .tasks_in                (tasks_in),
    .tasks_out               (tasks_out),
    .enable                  (),
    .core_part_mask          (),
    .cfg_wg_waves            (),
    .cfg_last_lanes          (),
    .cfg_wave_credits        ()
  );

  // both counts are the step times an odd constant, so a word is a count that held when its step, found by
  // the inverse constant, is one that the clk domain reached; a word of bits from two counts almost never is
  reg [31:0] step_reached = 32'd0;

  always @(step)
    if (step > step_reached)
      step_reached = step;

  function automatic bit counted(input [31:0] in_word, input [31:0] out_word);
    reg [31:0] in_step;
    reg [31:0] out_step;
    in_step = in_word * 32'h144C_BC89;
    out_step = out_word * 32'hA5CB_9243;
    return in_step <= step_reached && out_step <= step_reached;
  endfunction

  // holding register changes
  realtime held_changes[$];

  always @(dut.tasks_in_held or dut.tasks_out_held)
    held_changes.push_back($realtime);

  // a load edge is one at which hclk samples the request and the acknowledge both high; the acknowledge
  // was seen at the edge before it, and from there to the load the holding registers must stay as they are.
  // The window is judged half an hclk period later, after every change at the load edge itself.
  int phase = -1;
  int phases_changed = 0;
  int phase_changed = 0;
  int loads = 0;
  int copies_unknown = 0;
  int copies_bad = 0;
  realtime previous_edge = 0.0;

  always @(posedge hclk) begin
    realtime seen_at;
    realtime load_at;
    seen_at = previous_edge;
    load_at = $realtime;
    previous_edge = $realtime;
    if (hclk_rst_n === 1'b1 && dut.snapshot_req === 1'b1 && dut.snapshot_ack_h === 1'b1) begin
      loads++;
      #(HCLK_PERIOD / 2.0);
      foreach (held_changes[index])
        if (held_changes[index] >= seen_at && held_changes[index] <= load_at && phase >= 0) begin
          if (phase_changed == 0)
            $display("CHANGED phase %0d: holding register changed at %0.3f ns, acknowledge seen at %0.3f ns, load at %0.3f ns",
                     phase, held_changes[index], seen_at, load_at);
          phase_changed++;
        end
      while (held_changes.size() > 0 && held_changes[0] <= load_at)
        void'(held_changes.pop_front());
    end
  end

  // every copy a count that held
  always @(tasks_in_snapshot or tasks_out_snapshot) begin
    if (phase >= 0) begin
      if ($isunknown({tasks_in_snapshot, tasks_out_snapshot})) begin
        copies_unknown++;
      end else if (!counted(tasks_in_snapshot, tasks_out_snapshot)) begin
        if (copies_bad == 0)
          $display("TORN phase %0d at %0.3f ns: copies %08h %08h, held by no count", phase, $realtime, tasks_in_snapshot,
                   tasks_out_snapshot);
        copies_bad++;
      end
    end
  end

  initial begin
    realtime delay;

    // both resets at their minimum length from time 0
    #(CLK_PERIOD / 4.0);
    repeat (RESET_CYCLES) @(posedge clk);
    async_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (40) @(posedge clk);

    for (int index = 0; index < PHASES; index++) begin
      @(negedge hclk);
      hclk_stretch = HCLK_SLIP;
      repeat (40) @(posedge clk);
      phase = index;
      phase_changed = 0;

      // core reset after a snapshot take
      do
        @(posedge clk);
      while (dut.snapshot_take !== 1'b1);
      delay = RESET_STEP * index;
      #(delay);
      async_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      #(CLK_PERIOD / 4.0);
      async_rst_n = 1'b1;
      repeat (60) @(posedge clk);
      if (phase_changed > 0)
        phases_changed++;
    end

    $display("RESULT %0d phases %0d changed %0d loads %0d torn %0d unknown", PHASES, phases_changed, loads,
             copies_bad, copies_unknown);
    $finish;
  end

endmodule
