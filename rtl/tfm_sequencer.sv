// Slot schedule and frame tracking.
// A pair that the loader has finished becomes a pending slot, and the slot starts once the
// previous slot has run its full length and the interpolator holds the pair's first-cell
// nodes. Slot 0 of a frame also waits until fusion has read the previous frame out of the
// banks. The loader gets its load_go with every slot start, so it is never more than one
// pair ahead of the lanes, and aborts drop the pending pair and any frame not yet fused.
module tfm_sequencer #(
  parameter int PIXEL_LANES = 2
) (
  input  logic       clk,
  input  logic       rst_core_n,

  // Register block
  input  logic       abort,
  output logic       busy,
  output logic       frame_done,

  // Loader
  output logic       load_go,
  input  logic       pair_begin,
  input  logic       pair_done,
  input  logic [7:0] pair_index,
  input  logic       pair_half,
  input  logic       frame_start,
  input  logic       frame_abort,
  input  logic       loading,

  // Interpolator
  output logic       slot_start,
  output logic [7:0] slot_pair,
  output logic       slot_half,
  output logic       prefetch_req,
  output logic [7:0] prefetch_pair,
  input  logic       prefetch_ready,

  // Lanes and fusion
  input  logic       acc_last_write,
  output logic       fuse_enable,
  input  logic       reads_done,
  input  logic       frame_sent
);

  localparam int SLOT_CYCLES = (PIXEL_LANES == 2) ? 512 : 1024;

  // The lanes keep writing for about 20 cycles after a slot's last token, so BUSY covers a
  // slot for this many cycles more.
  localparam int SLOT_TAIL = 32;

  logic        go_unused;
  logic        pair_loading;
  logic        pending_valid;
  logic [7:0]  pending_pair;
  logic        pending_half;
  logic        slot_active;
  logic [9:0]  slot_count;
  logic [10:0] quiet_count;
  logic        last_write_expected;
  logic        last_write_live;
  logic        fusion_reading;
  logic [1:0]  drain_count;
  logic [1:0]  drain_count_next;
  logic        prefetch_outstanding;

  // Next slot
  logic       discard_pending;
  logic       candidate_valid;
  logic [7:0] candidate_pair;
  logic       candidate_half;
  logic       slot_free;
  logic       boundary_clear;
  logic       take;

  // A loader abort only hits a pending pair of the frame it is loading, never pair 255
  assign discard_pending = abort || (frame_abort && pending_pair != 8'd255);
  assign candidate_valid = (pending_valid && !discard_pending) || pair_done;
  assign candidate_pair = pair_done ? pair_index : pending_pair;
  assign candidate_half = pair_done ? pair_half : pending_half;
  assign slot_free = !slot_active || slot_count == 10'(SLOT_CYCLES - 1);
  assign boundary_clear = candidate_pair != 8'd0 || (!last_write_expected && !fusion_reading);
  assign take = candidate_valid && slot_free && boundary_clear && prefetch_ready && !abort;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_valid <= 1'b0;
      pending_pair <= '0;
      pending_half <= 1'b0;
      slot_start <= 1'b0;
      slot_pair <= '0;
      slot_half <= 1'b0;
    end else begin
      pending_valid <= candidate_valid && !take;
      if (pair_done) begin
        pending_pair <= pair_index;
        pending_half <= pair_half;
      end
      slot_start <= take;
      if (take) begin
        slot_pair <= candidate_pair;
        slot_half <= candidate_half;
      end
    end
  end

  // Slot length and lane tail
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_active <= 1'b0;
      slot_count <= '0;
      quiet_count <= '0;
    end else begin
      if (take) begin
        slot_active <= 1'b1;
        slot_count <= '0;
      end else if (slot_active) begin
        slot_count <= slot_count + 10'd1;
        if (slot_count == 10'(SLOT_CYCLES - 1)) begin
          slot_active <= 1'b0;
        end
      end
      if (take) begin
        quiet_count <= 11'(SLOT_CYCLES + SLOT_TAIL);
      end else if (quiet_count != '0) begin
        quiet_count <= quiet_count - 11'd1;
      end
    end
  end

  // Load go, at most one pair ahead of the lanes
  logic go_unused_next;
  logic pair_loading_next;
  logic pending_valid_next;
  logic slot_active_next;

  assign go_unused_next = !abort && (go_unused || load_go) && !pair_begin;
  assign pair_loading_next = (pair_loading || pair_begin) && !pair_done && !frame_abort;
  assign pending_valid_next = candidate_valid && !take;
  assign slot_active_next = take || (slot_active && slot_count != 10'(SLOT_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      go_unused <= 1'b0;
      pair_loading <= 1'b0;
      load_go <= 1'b0;
    end else begin
      go_unused <= go_unused_next;
      pair_loading <= pair_loading_next;
      load_go <= !go_unused_next && !pair_loading_next && !pending_valid_next
                 && (take || !slot_active_next);
    end
  end

  // Prefetch of the pair the loader has just begun
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prefetch_req <= 1'b0;
      prefetch_pair <= '0;
      prefetch_outstanding <= 1'b0;
    end else begin
      prefetch_req <= pair_begin;
      if (pair_begin) begin
        prefetch_pair <= pair_index;
      end
      if (prefetch_req) begin
        prefetch_outstanding <= 1'b1;
      end else if (prefetch_ready) begin
        prefetch_outstanding <= 1'b0;
      end
    end
  end

  // Frame hand-over to fusion. Slot 255 always ends in acc_last_write, so an aborted frame
  // is tracked until then and kept away from fusion by fuse_enable.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      last_write_expected <= 1'b0;
      last_write_live <= 1'b0;
      fusion_reading <= 1'b0;
      drain_count <= '0;
    end else begin
      if (take && candidate_pair == 8'd255) begin
        last_write_expected <= 1'b1;
        last_write_live <= 1'b1;
      end else begin
        if (acc_last_write) begin
          last_write_expected <= 1'b0;
        end
        if (abort || acc_last_write) begin
          last_write_live <= 1'b0;
        end
      end
      if (acc_last_write && fuse_enable) begin
        fusion_reading <= 1'b1;
      end else if (reads_done) begin
        fusion_reading <= 1'b0;
      end
      drain_count <= drain_count_next;
    end
  end

  assign fuse_enable = last_write_expected && last_write_live;

  // Status. BUSY falls and FRAME_DONE rises on the same edge after the last handshake.
  assign drain_count_next = drain_count + 2'(acc_last_write && fuse_enable) - 2'(frame_sent);
  assign frame_done = frame_sent;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
    end else begin
      busy <= frame_start || loading || pending_valid || slot_active || quiet_count != '0
              || last_write_expected || fusion_reading || drain_count_next != '0
              || prefetch_outstanding;
    end
  end

endmodule
