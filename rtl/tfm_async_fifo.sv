// Eight-entry asynchronous FIFO from the acquisition clock into clk. Gray pointers cross
// through two-flop synchronizers. After a write-side reset the write side stays closed until
// the read side has seen the reset, dropped its pointer and acknowledged, so the two pointers
// never disagree and the read side is never cleared asynchronously from the other domain.
//
// At the acq_clk edge that an acquisition reset meets, a word that the port offers is either
// announced whole or not at all. The entry at the write pointer is written under store, which
// depends on flops that change only on acq_clk edges, so all its flops take the same decision.
// The pointer steps under the port's handshake, which the reset gates at once through the open
// flag, so it never announces a word that the port refused. A step flips one Gray bit, so at that edge the
// pointer keeps its value or takes the next one, and in both cases the entry it may announce
// has been written. write_close_n clears the write side's other state on an acq_clk edge.
module tfm_async_fifo #(
  parameter int WIDTH = 66
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_close_n,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_valid,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  input  logic             read_pop,
  output logic             write_reset
);

  logic [WIDTH-1:0] storage [0:7];

  logic [3:0] write_gray;
  logic [3:0] write_bin;
  logic [3:0] write_bin_inc;
  logic [3:0] write_gray_inc;
  logic [3:0] write_flip;
  logic [3:0] write_gray_after;
  logic       write_open;
  logic [1:0] settle;
  logic       ready_q;
  logic       store;
  logic       step;
  logic       full_after;
  logic [3:0] read_gray_sync;
  logic       clear_ack_sync;

  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic       open_sync;
  logic       open_seen;
  logic       clear_ack;

  // Write side
  assign write_ready = ready_q & write_open;
  assign store = write_valid & ready_q;
  assign step = store & write_open;

  // The pointer is held in Gray code alone, so that a step changes one flop
  assign write_bin = {write_gray[3], write_gray[3] ^ write_gray[2],
                      write_gray[3] ^ write_gray[2] ^ write_gray[1],
                      write_gray[3] ^ write_gray[2] ^ write_gray[1] ^ write_gray[0]};
  assign write_bin_inc = write_bin + 4'd1;
  assign write_gray_inc = write_bin_inc ^ (write_bin_inc >> 1);
  assign write_flip = write_gray_inc ^ write_gray;

  // Fullness counts every stored word as announced, so that a stored word that the reset kept
  // from being announced never lets a later store reach an unread entry
  assign write_gray_after = store ? write_gray_inc : write_gray;
  assign full_after = write_gray_after == {~read_gray_sync[3:2], read_gray_sync[1:0]};

  tfm_sync #(.WIDTH(4)) u_sync_read_gray (
    .clk   (write_clk),
    .rst_n (write_close_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  tfm_sync #(.WIDTH(1)) u_sync_clear_ack (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (clear_ack),
    .q     (clear_ack_sync)
  );

  // Reopen after the read side acknowledges. The pointer is cleared at settle 1 and the
  // write side opens two edges later, so the zeroed Gray pointer has settled in clk before the
  // open flag can be seen there. settle is 0 while the write side is open.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_open <= 1'b0;
      settle <= 2'd0;
    end else if (!write_open && clear_ack_sync) begin
      settle <= settle + 2'd1;
      if (settle == 2'd3) begin
        write_open <= 1'b1;
      end
    end
  end

  // The write pointer has no reset on purpose. Clearing it with the reset would change several
  // Gray bits at once while clk may still be reading against it.
  always_ff @(posedge write_clk) begin
    if (!write_open && settle == 2'd1) begin
      write_gray <= 4'd0;
    end else begin
      write_gray <= write_gray ^ (write_flip & {4{step}});
    end
  end

  always_ff @(posedge write_clk or negedge write_close_n) begin
    if (!write_close_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= write_open & ~full_after;
    end
  end

  always_ff @(posedge write_clk) begin
    if (store) begin
      storage[write_bin[2:0]] <= write_data;
    end
  end

  // Read side
  tfm_sync #(.WIDTH(4)) u_sync_write_gray (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  tfm_sync #(.WIDTH(1)) u_sync_open (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_open),
    .q     (open_sync)
  );

  assign read_bin_next = read_bin + 4'd1;
  assign read_valid = open_sync & (read_gray != write_gray_sync);
  assign read_data = storage[read_bin[2:0]];
  assign write_reset = open_seen & ~open_sync;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= 4'd0;
      read_gray <= 4'd0;
      open_seen <= 1'b0;
      clear_ack <= 1'b0;
    end else begin
      open_seen <= open_sync;
      clear_ack <= ~open_sync;
      if (!open_sync) begin
        read_bin <= 4'd0;
        read_gray <= 4'd0;
      end else if (read_pop) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

endmodule
