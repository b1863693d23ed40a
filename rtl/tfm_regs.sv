// Register port and settings.
// The host request is registered, then decoded once and held acknowledged until reg_req is
// seen low, so every request has exactly one side effect. Settings and table writes are
// refused while RUN or BUSY is set, and table words reach the interpolator's table port as
// five staged slices committed by the sixth.
module tfm_regs #(
  parameter int PIXEL_LANES = 2,
  parameter int TABLE_READ_LATENCY = 2
) (
  input  logic         clk,
  input  logic         rst_out_n,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // Host port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // Engine events
  input  logic         busy,
  input  logic         frame_done,
  input  logic         framing_error,
  input  logic         acq_reset,

  // Settings
  output logic         run,
  output logic         abort,
  output logic [8:0]   gate_start_ds,
  output logic [8:0]   gate_start_hs,
  output logic [8:0]   gate_start_mc,
  output logic [15:0]  gain_ds,
  output logic [15:0]  gain_hs,
  output logic [15:0]  gain_mc,
  output logic [15:0]  threshold,

  // Table port of the interpolator
  output logic         cfg_table_en,
  output logic         cfg_table_we,
  output logic [7:0]   cfg_table_addr,
  output logic [191:0] cfg_table_wdata,
  input  logic [191:0] cfg_table_rdata
);

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_GATE_DS    = 16'h0010;
  localparam logic [15:0] ADDR_GATE_HS    = 16'h0014;
  localparam logic [15:0] ADDR_GATE_MC    = 16'h0018;
  localparam logic [15:0] ADDR_GAIN_DS    = 16'h0020;
  localparam logic [15:0] ADDR_GAIN_HS    = 16'h0024;
  localparam logic [15:0] ADDR_GAIN_MC    = 16'h0028;
  localparam logic [15:0] ADDR_THRESHOLD  = 16'h002C;
  localparam logic [15:0] ADDR_TABLE_ADDR = 16'h0030;
  localparam logic [15:0] ADDR_TABLE_DATA = 16'h0040;

  localparam logic [31:0] ID_VALUE = 32'h5446_4D00 + PIXEL_LANES;
  localparam int GATE_START_MAX = 256;

  typedef enum logic [1:0] {
    IDLE,
    TABLE_READ,
    HOLD
  } state_t;

  state_t      state;
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;
  logic [1:0]  read_wait;

  logic [3:0]  interrupt_enable;
  logic        frame_done_flag;
  logic        framing_error_flag;
  logic        acq_reset_flag;
  logic        write_rejected_flag;
  logic [15:0] frame_count;
  logic [7:0]  table_addr;
  logic [4:0]  slice_written;
  logic [2:0]  read_slice;

  // Request capture
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      wdata <= '0;
    end else begin
      request <= reg_req;
      write <= reg_we;
      address <= {reg_addr[15:2], 2'b00};
      wdata <= reg_wdata;
    end
  end

  // Decode
  logic serve;
  logic locked;
  logic is_gate;
  logic is_table_data;
  logic [2:0] slice;
  logic setting_write;
  logic gate_too_large;
  logic slice5_incomplete;
  logic reject;
  logic table_read;
  logic stage_write;
  logic commit;

  assign serve = request && state == IDLE;
  assign locked = run || busy;
  assign is_gate = address == ADDR_GATE_DS || address == ADDR_GATE_HS || address == ADDR_GATE_MC;
  assign is_table_data = address[15:5] == ADDR_TABLE_DATA[15:5] && address[4:2] <= 3'd5;
  assign slice = address[4:2];

  assign setting_write = write && (is_gate || is_table_data
                                   || address == ADDR_GAIN_DS || address == ADDR_GAIN_HS
                                   || address == ADDR_GAIN_MC || address == ADDR_THRESHOLD);
  assign gate_too_large = is_gate && wdata[8:0] > 9'(GATE_START_MAX);
  assign slice5_incomplete = is_table_data && slice == 3'd5 && slice_written != 5'h1F;
  assign reject = serve && setting_write && (locked || gate_too_large || slice5_incomplete);

  assign table_read = serve && !write && is_table_data && !locked;
  assign stage_write = serve && write && is_table_data && !reject;
  assign commit = stage_write && slice == 3'd5;

  // Handshake sequence
  logic respond;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      read_wait <= '0;
      read_slice <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (table_read) begin
            state <= TABLE_READ;
            read_wait <= '0;
            read_slice <= slice;
          end else if (request) begin
            state <= HOLD;
          end
        end
        TABLE_READ: begin
          read_wait <= read_wait + 2'd1;
          if (read_wait == 2'(TABLE_READ_LATENCY)) begin
            state <= HOLD;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign respond = (serve && !table_read)
                   || (state == TABLE_READ && read_wait == 2'(TABLE_READ_LATENCY));

  // Control and settings
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run <= 1'b0;
      abort <= 1'b0;
      interrupt_enable <= '0;
      gate_start_ds <= '0;
      gate_start_hs <= '0;
      gate_start_mc <= '0;
      gain_ds <= 16'h1000;
      gain_hs <= 16'h1000;
      gain_mc <= 16'h1000;
      threshold <= 16'hFFFF;
      table_addr <= '0;
    end else begin
      abort <= 1'b0;
      if (serve && write) begin
        case (address)
          ADDR_CTRL: begin
            run <= wdata[0];
            abort <= wdata[1];
            interrupt_enable <= wdata[11:8];
          end
          ADDR_TABLE_ADDR: table_addr <= wdata[7:0];
          default: ;
        endcase
        if (!reject) begin
          case (address)
            ADDR_GATE_DS: gate_start_ds <= wdata[8:0];
            ADDR_GATE_HS: gate_start_hs <= wdata[8:0];
            ADDR_GATE_MC: gate_start_mc <= wdata[8:0];
            ADDR_GAIN_DS: gain_ds <= wdata[15:0];
            ADDR_GAIN_HS: gain_hs <= wdata[15:0];
            ADDR_GAIN_MC: gain_mc <= wdata[15:0];
            ADDR_THRESHOLD: threshold <= wdata[15:0];
            default: ;
          endcase
        end
      end
      if (commit) begin
        table_addr <= table_addr + 8'd1;
      end
    end
  end

  // Status flags, set wins over clear
  logic [3:0] clear_flags;

  assign clear_flags = (serve && write && address == ADDR_STATUS) ? wdata[4:1] : 4'b0000;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_done_flag <= 1'b0;
      framing_error_flag <= 1'b0;
      acq_reset_flag <= 1'b0;
      write_rejected_flag <= 1'b0;
      frame_count <= '0;
    end else begin
      frame_done_flag <= (frame_done_flag && !clear_flags[0]) || frame_done;
      framing_error_flag <= (framing_error_flag && !clear_flags[1]) || framing_error;
      acq_reset_flag <= (acq_reset_flag && !clear_flags[2]) || acq_reset;
      write_rejected_flag <= (write_rejected_flag && !clear_flags[3]) || reject;
      if (frame_done) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // Table staging
  logic staging_clk;
  logic [31:0] staged [6];

  tfm_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (stage_write),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int j = 0; j < 6; j++) begin
        staged[j] <= '0;
      end
    end else begin
      staged[slice] <= wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slice_written <= '0;
    end else if (commit) begin
      slice_written <= '0;
    end else if (stage_write) begin
      slice_written[slice] <= 1'b1;
    end
  end

  // Table port
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_table_en <= 1'b0;
      cfg_table_we <= 1'b0;
      cfg_table_addr <= '0;
    end else begin
      cfg_table_en <= commit || table_read;
      cfg_table_we <= commit;
      if (commit || table_read) begin
        cfg_table_addr <= table_addr;
      end
    end
  end

  assign cfg_table_wdata = {staged[5], staged[4], staged[3], staged[2], staged[1], staged[0]};

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (state == TABLE_READ) begin
      read_value = cfg_table_rdata[32*read_slice +: 32];
    end else if (!write) begin
      case (address)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CTRL: read_value = {20'd0, interrupt_enable, 7'd0, run};
        ADDR_STATUS: read_value = {frame_count, 11'd0, write_rejected_flag, acq_reset_flag,
                                   framing_error_flag, frame_done_flag, busy};
        ADDR_GATE_DS: read_value = {23'd0, gate_start_ds};
        ADDR_GATE_HS: read_value = {23'd0, gate_start_hs};
        ADDR_GATE_MC: read_value = {23'd0, gate_start_mc};
        ADDR_GAIN_DS: read_value = {16'd0, gain_ds};
        ADDR_GAIN_HS: read_value = {16'd0, gain_hs};
        ADDR_GAIN_MC: read_value = {16'd0, gain_mc};
        ADDR_THRESHOLD: read_value = {16'd0, threshold};
        ADDR_TABLE_ADDR: read_value = {24'd0, table_addr};
        default: read_value = '0;
      endcase
    end
  end

  // Port-facing flops clear with the port reset
  always_ff @(posedge clk or negedge rst_out_n) begin
    if (!rst_out_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_irq <= 1'b0;
    end else begin
      if (respond) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_value;
      end else if (!request) begin
        reg_ack <= 1'b0;
      end
      reg_irq <= |({write_rejected_flag, acq_reset_flag, framing_error_flag, frame_done_flag}
                   & interrupt_enable);
    end
  end

endmodule
