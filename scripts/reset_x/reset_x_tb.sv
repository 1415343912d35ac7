`timescale 1ns/1ps

module reset_x_tb;

  // minimum reset lengths, and the cycles watched after each release
  localparam RESET_CYCLES = 16;
  localparam FABRIC_RESET_CYCLES = 8;
  localparam WATCH_CYCLES = 256;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  integer unknown = 0;
  integer samples = 0;

  always #0.625 clk = ~clk;

  // hclk runs at 2.5 ns, shifted against clk since the two are asynchronous
  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

`ifdef RESET_TOP

  wire        ti_task_ready;
  wire        ti_pay_ready;
  wire        rr_valid;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [7:0]  wave_valid;
  wire [71:0] scan_out;

  mwl_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ti_task_valid    (1'b0),
    .ti_task_data     (96'd0),
    .ti_task_ready    (ti_task_ready),
    .ti_pay_valid     (1'b0),
    .ti_pay_first     (1'b0),
    .ti_pay_data      (512'd0),
    .ti_pay_ready     (ti_pay_ready),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd0),
    .ahb_hburst       (3'd0),
    .ahb_hprot        (4'd0),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (),
    .rr_valid         (rr_valid),
    .rr_ready         (1'b0),
    .rr_data          (),
    .wave0_valid      (wave_valid[0]),
    .wave1_valid      (wave_valid[1]),
    .wave2_valid      (wave_valid[2]),
    .wave3_valid      (wave_valid[3]),
    .wave4_valid      (wave_valid[4]),
    .wave5_valid      (wave_valid[5]),
    .wave6_valid      (wave_valid[6]),
    .wave7_valid      (wave_valid[7]),
    .cpl0_valid       (1'b0),
    .cpl0_slot        (6'd0),
    .cpl0_credit      (1'b0),
    .cpl1_valid       (1'b0),
    .cpl1_slot        (6'd0),
    .cpl1_credit      (1'b0),
    .cpl2_valid       (1'b0),
    .cpl2_slot        (6'd0),
    .cpl2_credit      (1'b0),
    .cpl3_valid       (1'b0),
    .cpl3_slot        (6'd0),
    .cpl3_credit      (1'b0),
    .cpl4_valid       (1'b0),
    .cpl4_slot        (6'd0),
    .cpl4_credit      (1'b0),
    .cpl5_valid       (1'b0),
    .cpl5_slot        (6'd0),
    .cpl5_credit      (1'b0),
    .cpl6_valid       (1'b0),
    .cpl6_slot        (6'd0),
    .cpl6_credit      (1'b0),
    .cpl7_valid       (1'b0),
    .cpl7_slot        (6'd0),
    .cpl7_credit      (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (72'd0),
    .scan_out         (scan_out)
  );

  task check_core;
    begin
      sample("ti_task_ready", ti_task_ready);
      sample("ti_pay_ready", ti_pay_ready);
      sample("rr_valid", rr_valid);
      sample("wave{k}_valid", wave_valid);
      sample("scan_out", scan_out);
    end
  endtask

  task check_fabric;
    begin
      sample("ahb_hreadyout", ahb_hreadyout);
      sample("ahb_hresp", ahb_hresp);
    end
  endtask

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        check_core;
        rst_n = 1'b1;
        repeat (WATCH_CYCLES) begin
          @(negedge clk);
          check_core;
        end
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        check_fabric;
        hresetn = 1'b1;
        repeat (WATCH_CYCLES / 2) begin
          @(negedge hclk);
          check_fabric;
        end
      end
    join
    report;
  end

`else

  wire       fin_valid;
  wire       launch_done;
  wire       busy;
  wire       cpl_error;
  wire       wave_valid;
  wire [7:0] scan_out;

  // configuration at the top's reset values: 32 x 1 x 1 workgroups, 16 credits
  mwl_partition dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pw_valid         (1'b0),
    .pw_data          (512'd0),
    .tq_valid         (1'b0),
    .tq_data          (96'd0),
    .fin_valid        (fin_valid),
    .fin_seq          (),
    .fin_granules     (),
    .launch_done      (launch_done),
    .busy             (busy),
    .cpl_error        (cpl_error),
    .cfg_wg_waves     (3'd1),
    .cfg_last_lanes   (6'd32),
    .cfg_wave_credits (6'd16),
    .wave_valid       (wave_valid),
    .wave_slot        (),
    .wave_wg_x        (),
    .wave_wg_y        (),
    .wave_wg_z        (),
    .wave_local_base  (),
    .wave_lanes       (),
    .wave_last        (),
    .wave_draw_id     (),
    .wave_payload     (),
    .cpl_valid        (1'b0),
    .cpl_slot         (6'd0),
    .cpl_credit       (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  task check_core;
    begin
      sample("fin_valid", fin_valid);
      sample("launch_done", launch_done);
      sample("busy", busy);
      sample("cpl_error", cpl_error);
      sample("wave_valid", wave_valid);
      sample("scan_out", scan_out);
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check_core;
    rst_n = 1'b1;
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      check_core;
    end
    report;
  end

`endif

  task sample(input string name, input [71:0] value);
    begin
      samples = samples + 1;
      if ((^value) === 1'bx) begin
        if (unknown < 20)
          $display("UNKNOWN %0t ps %s", $time, name);
        unknown = unknown + 1;
      end
    end
  endtask

  task report;
    begin
`ifdef RESET_TOP
      $display("OUTPUTS ti_task_ready ti_pay_ready rr_valid wave{k}_valid scan_out[71:0] ahb_hreadyout ahb_hresp");
`else
      $display("OUTPUTS fin_valid launch_done busy cpl_error wave_valid scan_out[7:0]");
`endif
      $display("RESULT samples %0d unknown %0d", samples, unknown);
      $finish;
    end
  endtask

endmodule
