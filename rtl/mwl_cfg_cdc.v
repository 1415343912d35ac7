module mwl_cfg_cdc (
  input  wire        hclk,
  input  wire        hclk_rst_n,
  input  wire        ctrl_enable,
  input  wire [7:0]  part_mask,
  input  wire [6:0]  wg_last_index,
  input  wire [5:0]  wave_credits,
  input  wire        config_write,
  input  wire        clear_size,
  input  wire        clear_completion,
  output wire        status_idle,
  output wire        status_core_in_reset,
  output wire        status_size_error,
  output wire        status_completion_error,
  output reg  [31:0] tasks_in_snapshot,
  output reg  [31:0] tasks_out_snapshot,

  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_empty,
  input  wire        size_error_event,
  input  wire        completion_error_event,
  input  wire [31:0] tasks_in,
  input  wire [31:0] tasks_out,
  output reg         enable,
  output reg  [7:0]  core_part_mask,
  output reg  [2:0]  cfg_wg_waves,
  output reg  [5:0]  cfg_last_lanes,
  output reg  [5:0]  cfg_wave_credits
);

  // synchronizers into hclk
  reg  bundle_ack;
  reg  size_clear_ack;
  reg  completion_clear_ack;
  reg  snapshot_ack;
  reg  core_idle;
  reg  size_error;
  reg  completion_error;

  wire bundle_ack_h;
  wire size_clear_ack_h;
  wire completion_clear_ack_h;
  wire snapshot_ack_h;
  wire core_idle_h;
  wire core_rst_n_h;
  wire size_error_h;
  wire completion_error_h;

  mwl_sync2 u_bundle_ack (.clk(hclk), .d(bundle_ack), .q(bundle_ack_h));
  mwl_sync2 u_size_clear_ack (.clk(hclk), .d(size_clear_ack), .q(size_clear_ack_h));
  mwl_sync2 u_completion_clear_ack (.clk(hclk), .d(completion_clear_ack), .q(completion_clear_ack_h));
  mwl_sync2 u_snapshot_ack (.clk(hclk), .d(snapshot_ack), .q(snapshot_ack_h));
  mwl_sync2 u_core_idle (.clk(hclk), .d(core_idle), .q(core_idle_h));
  mwl_sync2 u_core_rst_n (.clk(hclk), .d(rst_n), .q(core_rst_n_h));
  mwl_sync2 u_size_error (.clk(hclk), .d(size_error), .q(size_error_h));
  mwl_sync2 u_completion_error (.clk(hclk), .d(completion_error), .q(completion_error_h));

  // synchronizers into clk
  reg  bundle_req;
  reg  size_clear_req;
  reg  completion_clear_req;
  reg  snapshot_req;

  wire bundle_req_c;
  wire size_clear_req_c;
  wire completion_clear_req_c;
  wire snapshot_req_c;

  mwl_sync2 u_bundle_req (.clk(clk), .d(bundle_req), .q(bundle_req_c));
  mwl_sync2 u_size_clear_req (.clk(clk), .d(size_clear_req), .q(size_clear_req_c));
  mwl_sync2 u_completion_clear_req (.clk(clk), .d(completion_clear_req), .q(completion_clear_req_c));
  mwl_sync2 u_snapshot_req (.clk(clk), .d(snapshot_req), .q(snapshot_req_c));

  // bundle send, hclk side
  wire [2:0] waves = {1'b0, wg_last_index[6:5]} + 3'd1;
  wire [5:0] last_lanes = {1'b0, wg_last_index[4:0]} + 6'd1;

  reg [23:0] bundle;
  reg        send_pending;
  reg        idle_block;
  reg        core_idle_seen;
  reg        core_rst_n_seen;

  wire idle_rise = core_idle_h & ~core_idle_seen;
  wire core_reset_done = core_rst_n_h & ~core_rst_n_seen;
  wire send = send_pending & ~bundle_req & ~bundle_ack_h;

  // the holding register has no reset, so a fabric reset in mid-transfer leaves the bundle whole
  always @(posedge hclk) begin
    if (send)
      bundle <= {ctrl_enable, part_mask, waves, last_lanes, wave_credits};
  end

  always @(posedge hclk) begin
    if (!hclk_rst_n) begin
      send_pending <= 1'b1;
      bundle_req <= 1'b0;
      idle_block <= 1'b1;
      core_idle_seen <= 1'b0;
      core_rst_n_seen <= 1'b0;
    end else begin
      send_pending <= (send_pending & ~send) | config_write | idle_rise | core_reset_done;
      core_idle_seen <= core_idle_h;
      core_rst_n_seen <= core_rst_n_h;
      if (send)
        bundle_req <= 1'b1;
      else if (bundle_ack_h)
        bundle_req <= 1'b0;
      if (ctrl_enable)
        idle_block <= 1'b1;
      else if (bundle_req & bundle_ack_h & ~bundle[23])
        idle_block <= 1'b0;
    end
  end

  assign status_idle = core_idle_h & ~idle_block;
  assign status_core_in_reset = ~core_rst_n_h;

  // bundle receive, clk side
  // the acknowledge is held at 1 through a core reset, so a request raised before or during the reset
  // is answered without being taken, and only a bundle sent after the reset reaches the core
  wire bundle_take = bundle_req_c & ~bundle_ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      bundle_ack <= 1'b1;
      enable <= 1'b0;
      core_part_mask <= 8'hff;
      cfg_wg_waves <= 3'd1;
      cfg_last_lanes <= 6'd32;
      cfg_wave_credits <= 6'd16;
      core_idle <= 1'b1;
    end else begin
      bundle_ack <= bundle_req_c;
      // enable rises only together with a load, so the fields never trail it
      if (bundle_take & (~bundle[23] | enable | core_empty))
        enable <= bundle[23];
      if (bundle_take & ~enable & core_empty) begin
        core_part_mask <= bundle[22:15];
        cfg_wg_waves <= bundle[14:12];
        cfg_last_lanes <= bundle[11:6];
        cfg_wave_credits <= bundle[5:0];
      end
      core_idle <= ~enable & core_empty;
    end
  end

  // sticky errors in clk, each cleared by its own handshake
  reg size_clear_pending;
  reg completion_clear_pending;

  wire size_clear_send = size_clear_pending & ~size_clear_req & ~size_clear_ack_h;
  wire completion_clear_send = completion_clear_pending & ~completion_clear_req & ~completion_clear_ack_h;

  always @(posedge hclk) begin
    if (!hclk_rst_n) begin
      size_clear_pending <= 1'b0;
      size_clear_req <= 1'b0;
      completion_clear_pending <= 1'b0;
      completion_clear_req <= 1'b0;
    end else begin
      size_clear_pending <= (size_clear_pending & ~size_clear_send) | clear_size;
      completion_clear_pending <= (completion_clear_pending & ~completion_clear_send) | clear_completion;
      if (size_clear_send)
        size_clear_req <= 1'b1;
      else if (size_clear_ack_h)
        size_clear_req <= 1'b0;
      if (completion_clear_send)
        completion_clear_req <= 1'b1;
      else if (completion_clear_ack_h)
        completion_clear_req <= 1'b0;
    end
  end

  // a flag reads 0 from its clear until the handshake is back to idle
  assign status_size_error = size_error_h & ~size_clear_pending & ~size_clear_req & ~size_clear_ack_h;
  assign status_completion_error = completion_error_h & ~completion_clear_pending & ~completion_clear_req & ~completion_clear_ack_h;

  wire size_clear_take = size_clear_req_c & ~size_clear_ack;
  wire completion_clear_take = completion_clear_req_c & ~completion_clear_ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      size_clear_ack <= 1'b0;
      completion_clear_ack <= 1'b0;
      size_error <= 1'b0;
      completion_error <= 1'b0;
    end else begin
      size_clear_ack <= size_clear_req_c;
      completion_clear_ack <= completion_clear_req_c;
      size_error <= (size_error & ~size_clear_take) | size_error_event;
      completion_error <= (completion_error & ~completion_clear_take) | completion_error_event;
    end
  end

  // task counters by snapshot
  reg [31:0] tasks_in_held;
  reg [31:0] tasks_out_held;

  // the acknowledge is held at 1 through a core reset, as the bundle's is, so no snapshot is taken in
  // the reset and the holding registers stay as they were while hclk may be loading them
  wire snapshot_take = snapshot_req_c & ~snapshot_ack;

  always @(posedge clk) begin
    if (!rst_n)
      snapshot_ack <= 1'b1;
    else
      snapshot_ack <= snapshot_req_c;
  end

  always @(posedge clk) begin
    if (snapshot_take) begin
      tasks_in_held <= tasks_in;
      tasks_out_held <= tasks_out;
    end
  end

  always @(posedge hclk) begin
    if (!hclk_rst_n)
      snapshot_req <= 1'b0;
    else if (~snapshot_req & ~snapshot_ack_h)
      snapshot_req <= 1'b1;
    else if (snapshot_req & snapshot_ack_h)
      snapshot_req <= 1'b0;
  end

  // the copies read 0 in either reset until the first snapshot after it
  always @(posedge hclk) begin
    if (~core_rst_n_h | ~hclk_rst_n) begin
      tasks_in_snapshot <= 32'd0;
      tasks_out_snapshot <= 32'd0;
    end else if (snapshot_req & snapshot_ack_h) begin
      tasks_in_snapshot <= tasks_in_held;
      tasks_out_snapshot <= tasks_out_held;
    end
  end

endmodule
