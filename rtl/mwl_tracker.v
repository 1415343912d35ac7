module mwl_tracker (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        retire_valid,
  input  wire [6:0]  retire_seq,
  input  wire [31:0] retire_draw_id,
  input  wire [2:0]  retire_partition,
  input  wire        retire_error,
  input  wire        retire_done,

  input  wire [7:0]  fin_valid,
  input  wire [55:0] fin_seq,

  output reg         rr_valid,
  output reg  [51:0] rr_data,
  input  wire        rr_ready,

  output reg         release_pulse,
  output reg  [31:0] tasks_out
);

  reg  [6:0]  head;
  wire [35:0] entry_all [0:127];
  wire [127:0] done_all;
  wire [127:0] head_select;

  wire head_done = |(done_all & head_select);
  wire release_now = head_done & (~rr_valid | rr_ready);

  // entry indexes decoded in two halves, one group per source
  wire [7:0]  retire_high;
  wire [15:0] retire_low;
  wire [7:0]  head_high;
  wire [15:0] head_low;
  wire [63:0] fin_high;
  wire [127:0] fin_low;

  genvar i;
  genvar k;
  generate
    for (i = 0; i < 8; i = i + 1) begin : high
      assign retire_high[i] = retire_valid & (retire_seq[6:4] == i);
      assign head_high[i] = head[6:4] == i;
      for (k = 0; k < 8; k = k + 1) begin : part
        assign fin_high[k*8+i] = fin_valid[k] & (fin_seq[k*7+4 +: 3] == i);
      end
    end

    for (i = 0; i < 16; i = i + 1) begin : low
      assign retire_low[i] = retire_seq[3:0] == i;
      assign head_low[i] = head[3:0] == i;
      for (k = 0; k < 8; k = k + 1) begin : part
        assign fin_low[k*16+i] = fin_seq[k*7 +: 4] == i;
      end
    end

    // entries
    for (i = 0; i < 128; i = i + 1) begin : entry
      reg [35:0] contents;
      reg        done;
      wire       written = retire_high[i/16] & retire_low[i%16];
      wire       released = release_now & head_select[i];
      wire [7:0] finished;

      for (k = 0; k < 8; k = k + 1) begin : part
        assign finished[k] = fin_high[k*8 + i/16] & fin_low[k*16 + i%16];
      end

      always @(posedge clk) begin
        if (written)
          contents <= {retire_error, retire_partition, retire_draw_id};
      end

      always @(posedge clk) begin
        if (!rst_n)
          done <= 1'b0;
        else
          done <= (done & ~released) | (written & retire_done) | |finished;
      end

      assign head_select[i] = head_high[i/16] & head_low[i%16];
      assign entry_all[i] = contents;
      assign done_all[i] = done;
    end
  endgenerate

  // in-order release, counted at the rasterizer handshake
  // The count takes the registered handshake, so that rr_ready drives no carry chain. The number of
  // the next task adds back the handshake still in flight.
  wire handshake = rr_valid & rr_ready;
  wire [31:0] tasks_out_next = tasks_out + 32'd1;
  wire [15:0] task_number = tasks_out[15:0] + {15'b0, release_pulse} + {15'b0, rr_valid};

  // head entry
  reg [35:0] head_entry;
  integer n;

  always @(*) begin
    head_entry = 36'b0;
    for (n = 0; n < 128; n = n + 1)
      head_entry = head_entry | (entry_all[n] & {36{head_select[n]}});
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 7'd0;
      tasks_out <= 32'd0;
      rr_valid <= 1'b0;
      release_pulse <= 1'b0;
    end else begin
      release_pulse <= handshake;
      if (release_pulse)
        tasks_out <= tasks_out_next;
      if (release_now) begin
        head <= head + 7'd1;
        rr_valid <= 1'b1;
      end else if (rr_ready) begin
        rr_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (release_now)
      rr_data <= {head_entry[35:32], task_number, head_entry[31:0]};
  end

endmodule
