module mwl_expander (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [2:0]  wg_waves,
  input  wire [5:0]  last_lanes,
  input  wire [5:0]  wave_credits,

  input  wire        head_valid,
  input  wire [53:0] head_word,
  output wire        pop,
  input  wire [31:0] lookup_draw_id,
  input  wire [7:0]  lookup_chain_head,
  input  wire [8:0]  lookup_granules,

  input  wire        accept_valid,
  input  wire [5:0]  accept_slot,
  input  wire        credit_return,
  output wire        credit_error,
  output wire        credits_out,

  output wire        request,
  output wire        request_first,
  output wire [7:0]  request_head,
  output wire [8:0]  request_granules,
  output wire        request_slot,
  input  wire        request_free,
  input  wire [1:0]  slot_ready,
  output wire        consume,
  output wire        consume_slot,
  output wire        select_slot,
  output wire        select_half,
  output wire        select_payload,

  output wire        issue,
  output wire [5:0]  issue_slot,
  output wire [15:0] issue_wg_x,
  output wire [15:0] issue_wg_y,
  output wire [15:0] issue_wg_z,
  output wire [6:0]  issue_local_base,
  output wire [5:0]  issue_lanes,
  output wire        issue_last,
  output wire [31:0] issue_draw_id,

  output reg         launch_valid,
  output reg  [5:0]  launch_slot,
  output reg         launch_last,
  output reg         launch_done
);

  localparam DEPTH = 5;
  localparam LEAD = 4;
  localparam WIDTH = 94;

  // task being walked
  reg        active;
  reg [5:0]  task_slot;
  reg [31:0] task_draw_id;
  reg [7:0]  task_chain_head;
  reg [8:0]  task_granules;
  reg        task_payload;
  reg [15:0] last_x;
  reg [15:0] last_y;
  reg [15:0] last_z;
  reg [15:0] pos_x;
  reg [15:0] pos_y;
  reg [15:0] pos_z;
  reg [1:0]  wave;
  reg        x_end;
  reg        y_end;
  reg        z_end;
  reg        wave_end;
  reg        odd;
  reg        first_granule;
  reg        ring;
  reg [11:0] started;

  // descriptor queue
  reg [WIDTH-1:0] entry [0:DEPTH-1];
  reg [2:0]       entry_write;
  reg [2:0]       entry_read;
  reg [2:0]       entry_count;
  reg             filling;
  reg             emitted;

  // wave credits
  reg [5:0] outstanding;
  reg       credit_ok;
  reg       issue_q;

  // walk step
  wire workgroup_start = (wave == 2'd0);
  wire granule_start = task_payload & ~odd;
  wire task_end = x_end & y_end & z_end & wave_end;
  wire below_cap = (started != 12'hfff);
  wire room = (entry_count != DEPTH[2:0]);
  wire emit = active & room & (~granule_start | request_free) & (~workgroup_start | below_cap);

  assign pop = head_valid & (~active | (emit & task_end));

  assign request = emit & granule_start;
  assign request_first = first_granule;
  assign request_head = task_chain_head;
  assign request_granules = task_granules;
  assign request_slot = ring;

  // task load
  wire [15:0] head_grid_x = head_word[15:0];
  wire [15:0] head_grid_y = head_word[31:16];
  wire [15:0] head_grid_z = head_word[47:32];
  wire [15:0] head_last_x = head_grid_x - 16'd1;
  wire [15:0] head_last_y = head_grid_y - 16'd1;
  wire [15:0] head_last_z = head_grid_z - 16'd1;

  always @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else if (pop)
      active <= 1'b1;
    else if (emit & task_end)
      active <= 1'b0;
  end

  always @(posedge clk) begin
    if (pop) begin
      task_slot <= head_word[53:48];
      task_draw_id <= lookup_draw_id;
      task_chain_head <= lookup_chain_head;
      task_granules <= lookup_granules;
      task_payload <= (lookup_granules != 9'd0);
      last_x <= head_last_x;
      last_y <= head_last_y;
      last_z <= head_last_z;
    end
  end

  // grid walk, x fastest
  wire [1:0]  wave_up = wave + 2'd1;
  wire [15:0] pos_x_up = pos_x + 16'd1;
  wire [15:0] pos_y_up = pos_y + 16'd1;
  wire [15:0] pos_z_up = pos_z + 16'd1;

  always @(posedge clk) begin
    if (pop) begin
      pos_x <= 16'd0;
      pos_y <= 16'd0;
      pos_z <= 16'd0;
      wave <= 2'd0;
      x_end <= (head_last_x == 16'd0);
      y_end <= (head_last_y == 16'd0);
      z_end <= (head_last_z == 16'd0);
      wave_end <= (wg_waves == 3'd1);
      odd <= 1'b0;
      first_granule <= 1'b1;
    end else if (emit) begin
      odd <= ~odd;
      if (granule_start)
        first_granule <= 1'b0;
      if (~wave_end) begin
        wave <= wave_up;
        wave_end <= ({1'b0, wave_up} + 3'd1 == wg_waves);
      end else begin
        wave <= 2'd0;
        wave_end <= (wg_waves == 3'd1);
        if (~x_end) begin
          pos_x <= pos_x_up;
          x_end <= (pos_x_up == last_x);
        end else begin
          pos_x <= 16'd0;
          x_end <= (last_x == 16'd0);
          if (~y_end) begin
            pos_y <= pos_y_up;
            y_end <= (pos_y_up == last_y);
          end else begin
            pos_y <= 16'd0;
            y_end <= (last_y == 16'd0);
            pos_z <= pos_z_up;
            z_end <= (pos_z_up == last_z);
          end
        end
      end
    end
  end

  // buffer slot ring, continuous across tasks
  always @(posedge clk) begin
    if (!rst_n)
      ring <= 1'b0;
    else if (request)
      ring <= ~ring;
  end

  // workgroups started by the walk and not yet completed, counting starts
  // still queued for issue, so the 12-bit count of the slot cannot wrap.
  // accepted completions arrive a cycle late, which only delays a start.
  wire start_up = emit & workgroup_start;
  wire start_down = accept_valid & (accept_slot == task_slot) & (started != 12'd0);

  always @(posedge clk) begin
    if (pop)
      started <= 12'd0;
    else if (start_up != start_down)
      started <= start_up ? started + 12'd1 : started - 12'd1;
  end

  // descriptor queue
  wire [WIDTH-1:0] descriptor = {
    task_slot,
    pos_x,
    pos_y,
    pos_z,
    wave,
    wave_end,
    x_end & y_end & z_end,
    task_draw_id,
    task_payload,
    granule_start ? ring : ~ring,
    odd,
    odd | task_end
  };

  always @(posedge clk) begin
    if (emit)
      entry[entry_write] <= descriptor;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= 3'd0;
      entry_read <= 3'd0;
      entry_count <= 3'd0;
    end else begin
      if (emit)
        entry_write <= (entry_write == DEPTH[2:0] - 3'd1) ? 3'd0 : entry_write + 3'd1;
      if (issue)
        entry_read <= (entry_read == DEPTH[2:0] - 3'd1) ? 3'd0 : entry_read + 3'd1;
      if (emit != issue)
        entry_count <= emit ? entry_count + 3'd1 : entry_count - 3'd1;
    end
  end

  // once the queue has run empty, issue waits until the walk is four waves
  // ahead or stops. The margin lets a read that lost the banks to a write,
  // twice at a task that ends on an even slice, still land in time.
  wire lead_short = filling & active & emitted & (entry_count < LEAD[2:0]);

  always @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b1;
      emitted <= 1'b0;
    end else begin
      filling <= lead_short | (entry_count == 3'd0) | ((entry_count == 3'd1) & issue & ~emit);
      emitted <= emit;
    end
  end

  wire [WIDTH-1:4] head = entry[entry_read][WIDTH-1:4];

  // head control bits, registered a cycle ahead to keep the read mux out
  // of the issue, bank grant and slice select paths
  wire [2:0] entry_after = (entry_read == DEPTH[2:0] - 3'd1) ? 3'd0 : entry_read + 3'd1;
  wire [3:0] after = entry[entry_after][3:0];
  wire refill = issue & (entry_count != 3'd1);
  wire drain = (entry_count == 3'd0) | (issue & (entry_count == 3'd1));

  reg [3:0] head_control;

  always @(posedge clk) begin
    if (refill)
      head_control <= after;
    else if (drain)
      head_control <= descriptor[3:0];
  end

  wire [5:0]  head_slot = head[93:88];
  wire [15:0] head_x = head[87:72];
  wire [15:0] head_y = head[71:56];
  wire [15:0] head_z = head[55:40];
  wire [1:0]  head_wave = head[39:38];
  wire        head_wave_end = head[37];
  wire        head_task_last = head[36];
  wire [31:0] head_draw_id = head[35:4];
  wire        head_payload = head_control[3];
  wire        head_ring = head_control[2];
  wire        head_odd = head_control[1];
  wire        head_release = head_control[0];

  // issue
  wire data_ready = ~head_payload | slot_ready[head_ring];

  assign issue = (entry_count != 3'd0) & credit_ok & data_ready & ~lead_short;

  assign consume = issue & head_payload & head_release;
  assign consume_slot = head_ring;
  assign select_slot = head_ring;
  assign select_half = head_odd;
  assign select_payload = head_payload;

  assign issue_slot = head_slot;
  assign issue_wg_x = head_x;
  assign issue_wg_y = head_y;
  assign issue_wg_z = head_z;
  assign issue_local_base = {head_wave, 5'd0};
  assign issue_lanes = head_wave_end ? last_lanes : 6'd32;
  assign issue_last = head_wave_end;
  assign issue_draw_id = head_draw_id;

  // launch count
  wire head_start = (head_wave == 2'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      launch_done <= 1'b0;
    end else begin
      launch_valid <= issue & head_start;
      launch_done <= issue & head_start & head_task_last;
    end
  end

  always @(posedge clk) begin
    if (issue & head_start) begin
      launch_slot <= head_slot;
      launch_last <= head_task_last;
    end
  end

  // wave credits
  // outstanding takes a wave at the edge of its issue, one cycle before the wave port puts it out,
  // while a credit arrives here one cycle after its port cycle. A credit is judged against the
  // waves that were on the port in its port cycle or earlier: outstanding less the wave issued in
  // the previous cycle (issue_q), which is not yet on the port when the credit was.
  wire       on_port = (outstanding != {5'd0, issue_q});
  wire       returned = credit_return & on_port;
  wire [5:0] kept = outstanding - {5'd0, returned};
  wire [6:0] kept_up = {1'b0, kept} + 7'd1;

  assign credit_error = credit_return & ~on_port;
  assign credits_out = (outstanding != 6'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 6'd0;
      credit_ok <= 1'b0;
      issue_q <= 1'b0;
    end else begin
      outstanding <= kept + {5'd0, issue};
      credit_ok <= issue ? (kept_up < {1'b0, wave_credits}) : (kept < wave_credits);
      issue_q <= issue;
    end
  end

endmodule
