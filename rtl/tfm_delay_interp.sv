// Delay interpolator. Each lane walks its 4 x 4-pixel cells in a serpentine (down one cell
// column, up the next) and interpolates the three mode delays of one pixel per cycle from
// the four corner nodes of its cell. The two new nodes of the next cell are read from the
// tables during the current cell, and the next pair's first cell is prefetched into a second
// node set in the free read slots. A slot_start in cycle F gives the token of slot pixel p
// at these outputs in cycle F + 10 + p, and the lane puts its sample read on the buffer pins
// in cycle F + 12 + p.
module tfm_delay_interp #(
  parameter  int PIXEL_LANES = 2,
  localparam int PIXEL_BITS  = (PIXEL_LANES == 2) ? 9 : 10
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Slots and prefetch
  input  logic                      slot_start,
  input  logic [7:0]                slot_pair,
  input  logic                      slot_half,
  input  logic                      prefetch_req,
  input  logic [7:0]                prefetch_pair,
  output logic                      prefetch_ready,

  // Register port table access
  input  logic                      cfg_table_en,
  input  logic                      cfg_table_we,
  input  logic [7:0]                cfg_table_addr,
  input  logic [191:0]              cfg_table_wdata,
  output logic [191:0]              cfg_table_rdata,

  // Table macros, table 0 on bits 63:0
  output logic                      table_en,
  output logic                      table_we,
  output logic [7:0]                table_addr,
  output logic [191:0]              table_wdata,
  input  logic [191:0]              table_rdata,

  // Pixel tokens, lane l on delay bits 13l+12:13l
  output logic                      tok_valid,
  output logic [PIXEL_BITS-1:0]     tok_pixel,
  output logic [13*PIXEL_LANES-1:0] tok_ds,
  output logic [13*PIXEL_LANES-1:0] tok_hs,
  output logic [13*PIXEL_LANES-1:0] tok_mc,
  output logic                      tok_half,
  output logic                      tok_first,
  output logic                      tok_last
);

  localparam int CELL_BITS      = PIXEL_BITS - 4;
  localparam int COLUMN_BITS    = CELL_BITS - 3;
  localparam int PREFETCH_NODES = 4 * PIXEL_LANES;

  // Cycles from slot_start to the first step of each walk. The reads lead the pixels by four
  // cycles so that the last staging read of a cell lands before the cell ends.
  localparam int READ_START  = 3;
  localparam int PIXEL_START = 7;

  // Mode delays of one node, index 0 direct shear, 1 half-skip, 2 mode conversion
  typedef logic [2:0][12:0] node_t;

  typedef struct packed {
    logic       to_prefetch;
    logic       lane;
    logic [1:0] node;
    logic [1:0] leg;
    logic [7:0] pair;
    logic       last;
  } tag_t;

  // (4 - w) near + w far, taken as 2 A + B + near with A and B each near or far
  function automatic logic [14:0] blend_x(logic [12:0] near, logic [12:0] far, logic [1:0] weight);
    logic [12:0] double_term;
    logic [12:0] single_term;
    double_term = weight[1] ? far : near;
    single_term = weight[0] ? far : near;
    return {1'b0, double_term, 1'b0} + 15'(single_term) + 15'(near);
  endfunction

  function automatic logic [16:0] blend_y(logic [14:0] near, logic [14:0] far, logic [1:0] weight);
    logic [14:0] double_term;
    logic [14:0] single_term;
    double_term = weight[1] ? far : near;
    single_term = weight[0] ? far : near;
    return {1'b0, double_term, 1'b0} + 17'(single_term) + 17'(near) + 17'd8;
  endfunction

  logic gated_clk;
  logic gate_enable;

  tfm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Slot start delay
  logic [PIXEL_START-1:0] start_line;
  logic [7:0]             pending_pair;
  logic                   pending_half;
  logic                   read_start;
  logic                   pixel_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_line   <= '0;
      pending_pair <= '0;
      pending_half <= 1'b0;
    end else begin
      start_line <= {start_line[PIXEL_START-2:0], slot_start};
      if (slot_start) begin
        pending_pair <= slot_pair;
        pending_half <= slot_half;
      end
    end
  end

  assign read_start  = start_line[READ_START-1];
  assign pixel_start = start_line[PIXEL_START-1];

  // Read walk
  logic                  read_running;
  logic [PIXEL_BITS-1:0] read_step;
  logic [7:0]            read_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_running <= 1'b0;
      read_step    <= '0;
      read_pair    <= '0;
    end else if (read_start) begin
      read_running <= 1'b1;
      read_step    <= '0;
      read_pair    <= pending_pair;
    end else if (read_running) begin
      read_step <= read_step + 1'b1;
      if (&read_step) begin
        read_running <= 1'b0;
      end
    end
  end

  // Next cell of the read walk
  logic [CELL_BITS-1:0]   read_cell;
  logic [3:0]             read_slot;
  logic [CELL_BITS-1:0]   next_cell;
  logic [COLUMN_BITS-1:0] next_column;
  logic [2:0]             next_row;
  logic                   next_right;
  logic                   next_down;

  assign read_cell   = read_step[PIXEL_BITS-1:4];
  assign read_slot   = read_step[3:0];
  assign next_cell   = read_cell + 1'b1;
  assign next_column = next_cell[CELL_BITS-1:3];
  assign next_row    = next_column[0] ? ~next_cell[2:0] : next_cell[2:0];
  assign next_right  = &read_cell[2:0];
  assign next_down   = !next_right && !read_cell[3];

  // Next-cell reads, slot {lane, node, leg} with leg 3 left free
  logic       staging_read;
  logic       read_lane;
  logic       read_node;
  logic [1:0] read_leg;
  logic [3:0] staging_gx;
  logic [3:0] staging_gy;

  assign read_lane    = (PIXEL_LANES == 2) ? read_slot[3] : 1'b0;
  assign read_node    = read_slot[2];
  assign read_leg     = read_slot[1:0];
  assign staging_read = read_running && !(&read_cell) && read_leg != 2'd3 && (PIXEL_LANES == 2 || !read_slot[3]);

  always_comb begin
    staging_gx = {read_lane, 2'b00} + 4'(next_column);
    staging_gy = {1'b0, next_row};
    if (next_right) begin
      staging_gx = staging_gx + 1'b1;
      staging_gy = staging_gy + read_node;
    end else begin
      staging_gx = staging_gx + read_node;
      staging_gy = staging_gy + next_down;
    end
  end

  // Pixel walk
  logic                  pixel_running;
  logic [PIXEL_BITS-1:0] pixel_step;
  logic                  pixel_half;
  logic                  pixel_first;
  logic                  pixel_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_running <= 1'b0;
      pixel_step    <= '0;
      pixel_half    <= 1'b0;
      pixel_first   <= 1'b0;
      pixel_last    <= 1'b0;
    end else if (pixel_start) begin
      pixel_running <= 1'b1;
      pixel_step    <= '0;
      pixel_half    <= pending_half;
      pixel_first   <= pending_pair == 8'd0;
      pixel_last    <= pending_pair == 8'd255;
    end else if (pixel_running) begin
      pixel_step <= pixel_step + 1'b1;
      if (&pixel_step) begin
        pixel_running <= 1'b0;
      end
    end
  end

  // Pixel position and the move at the end of a cell
  logic [CELL_BITS-1:0]   pixel_cell;
  logic [COLUMN_BITS-1:0] column;
  logic [2:0]             cell_row;
  logic                   move_right;
  logic                   move_down;
  logic                   cell_end;

  assign pixel_cell = pixel_step[PIXEL_BITS-1:4];
  assign column     = pixel_cell[CELL_BITS-1:3];
  assign cell_row   = column[0] ? ~pixel_cell[2:0] : pixel_cell[2:0];
  assign move_right = &pixel_cell[2:0];
  assign move_down  = !move_right && !pixel_cell[3];
  assign cell_end   = pixel_running && &pixel_step[3:0] && !(&pixel_cell);

  // Prefetch of the next pair's first cell
  logic       prefetch_busy;
  logic [7:0] fetch_pair;
  logic [2:0] fetch_node;
  logic [1:0] fetch_leg;
  logic       fetch_last;
  logic       prefetch_read;
  logic       prefetch_lane;
  logic       prefetch_landed;

  assign prefetch_lane = (PIXEL_LANES == 2) ? fetch_node[2] : 1'b0;
  assign fetch_last    = fetch_node == 3'(PREFETCH_NODES - 1) && fetch_leg == 2'd2;

  // Hold the prefetch off while a slot start is pending, because the pixel walk copies the
  // prefetched nodes only when it starts.
  assign prefetch_read = prefetch_busy && !staging_read && !cfg_table_en && !slot_start && start_line == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_busy  <= 1'b0;
      prefetch_ready <= 1'b0;
      fetch_pair     <= '0;
      fetch_node     <= '0;
      fetch_leg      <= '0;
    end else if (prefetch_req) begin
      prefetch_busy  <= 1'b1;
      prefetch_ready <= 1'b0;
      fetch_pair     <= prefetch_pair;
      fetch_node     <= '0;
      fetch_leg      <= '0;
    end else begin
      if (prefetch_read) begin
        if (fetch_leg == 2'd2) begin
          fetch_leg  <= '0;
          fetch_node <= fetch_node + 1'b1;
        end else begin
          fetch_leg <= fetch_leg + 1'b1;
        end
        if (fetch_last) begin
          prefetch_busy <= 1'b0;
        end
      end
      if (slot_start) begin
        prefetch_ready <= 1'b0;
      end else if (prefetch_landed && !prefetch_busy) begin
        prefetch_ready <= 1'b1;
      end
    end
  end

  // Read request
  logic       read_issue;
  tag_t       read_tag;
  logic [3:0] read_gx;
  logic [3:0] read_gy;
  logic [7:0] read_addr;

  assign read_issue = staging_read || prefetch_read;

  always_comb begin
    if (staging_read) begin
      read_gx              = staging_gx;
      read_gy              = staging_gy;
      read_tag.to_prefetch = 1'b0;
      read_tag.lane        = read_lane;
      read_tag.node        = {1'b0, read_node};
      read_tag.leg         = read_leg;
      read_tag.pair        = read_pair;
      read_tag.last        = 1'b0;
    end else begin
      read_gx              = {prefetch_lane, 2'b00} + fetch_node[0];
      read_gy              = {3'b000, fetch_node[1]};
      read_tag.to_prefetch = 1'b1;
      read_tag.lane        = prefetch_lane;
      read_tag.node        = fetch_node[1:0];
      read_tag.leg         = fetch_leg;
      read_tag.pair        = fetch_pair;
      read_tag.last        = fetch_last;
    end
  end

  assign read_addr = 8'd81 * 8'(read_tag.leg) + 8'd9 * 8'(read_gy) + 8'(read_gx);

  // Read pipeline: address at the pins, data at the macro outputs, word register
  logic       engine_en;
  logic [7:0] engine_addr;
  logic [2:0] tag_valid;
  tag_t       tag_pins;
  tag_t       tag_data;
  tag_t       tag_word;
  logic       cfg_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_en <= 1'b0;
      tag_valid <= '0;
      cfg_read  <= 1'b0;
    end else begin
      engine_en <= read_issue;
      tag_valid <= {tag_valid[1:0], read_issue};
      cfg_read  <= cfg_table_en && !cfg_table_we;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_addr <= '0;
      tag_pins    <= '0;
      tag_data    <= '0;
      tag_word    <= '0;
    end else begin
      if (read_issue) begin
        engine_addr <= read_addr;
        tag_pins    <= read_tag;
      end
      if (tag_valid[0]) begin
        tag_data <= tag_pins;
      end
      if (tag_valid[1]) begin
        tag_word <= tag_data;
      end
    end
  end

  // Register port reads and writes reach the pins directly so a read returns in two cycles
  assign table_en        = cfg_table_en || engine_en;
  assign table_we        = cfg_table_en && cfg_table_we;
  assign table_addr      = cfg_table_en ? cfg_table_addr : engine_addr;
  assign table_wdata     = cfg_table_wdata;

  // Table word, loaded on every open cycle of the gated clock to keep any logic off the macro
  // outputs. The macros hold their read data, so the extra loads change nothing.
  logic [191:0] table_word;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word <= '0;
    end else begin
      table_word <= table_rdata;
    end
  end

  assign cfg_table_rdata = table_word;

  // Element select
  logic [11:0] element_tx;
  logic [11:0] element_rx;

  assign element_tx = table_word[12*tag_word.pair[7:4] +: 12];
  assign element_rx = table_word[12*tag_word.pair[3:0] +: 12];
  assign prefetch_landed = tag_valid[2] && tag_word.to_prefetch && tag_word.last;

  // Mode sums, one per read. The S word gives the direct shear sum and its two elements
  // are kept, one set for each read stream because prefetch reads fall between node reads.
  logic [11:0] kept_tx [2];
  logic [11:0] kept_rx [2];
  logic [11:0] addend_tx;
  logic [11:0] addend_rx;
  logic [12:0] mode_sum;

  always_comb begin
    addend_tx = element_tx;
    addend_rx = element_rx;
    case (tag_word.leg)
      2'd1:    addend_rx = kept_rx[tag_word.to_prefetch];
      2'd2:    addend_tx = kept_tx[tag_word.to_prefetch];
      default: ;
    endcase
  end

  assign mode_sum = 13'(addend_tx) + 13'(addend_rx);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stream = 0; stream < 2; stream++) begin
        kept_tx[stream] <= '0;
        kept_rx[stream] <= '0;
      end
    end else if (tag_valid[2] && tag_word.leg == 2'd0) begin
      kept_tx[tag_word.to_prefetch] <= element_tx;
      kept_rx[tag_word.to_prefetch] <= element_rx;
    end
  end

  // Staging and prefetch node sets
  node_t staging  [PIXEL_LANES][2];
  node_t prefetch [PIXEL_LANES][4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < PIXEL_LANES; lane++) begin
        for (int node = 0; node < 4; node++) begin
          prefetch[lane][node] <= '0;
        end
        for (int node = 0; node < 2; node++) begin
          staging[lane][node] <= '0;
        end
      end
    end else if (tag_valid[2]) begin
      if (tag_word.to_prefetch) begin
        prefetch[tag_word.lane][tag_word.node][tag_word.leg] <= mode_sum;
      end else begin
        staging[tag_word.lane][tag_word.node[0]][tag_word.leg] <= mode_sum;
      end
    end
  end

  // Corner nodes of the current cell, 0 to 3 = D00, D10, D01, D11
  node_t corner [PIXEL_LANES][4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < PIXEL_LANES; lane++) begin
        for (int node = 0; node < 4; node++) begin
          corner[lane][node] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < PIXEL_LANES; lane++) begin
        if (pixel_start) begin
          for (int node = 0; node < 4; node++) begin
            corner[lane][node] <= prefetch[lane][node];
          end
        end else if (cell_end) begin
          if (move_right) begin
            corner[lane][0] <= corner[lane][1];
            corner[lane][2] <= corner[lane][3];
            corner[lane][1] <= staging[lane][0];
            corner[lane][3] <= staging[lane][1];
          end else if (move_down) begin
            corner[lane][0] <= corner[lane][2];
            corner[lane][1] <= corner[lane][3];
            corner[lane][2] <= staging[lane][0];
            corner[lane][3] <= staging[lane][1];
          end else begin
            corner[lane][2] <= corner[lane][0];
            corner[lane][3] <= corner[lane][1];
            corner[lane][0] <= staging[lane][0];
            corner[lane][1] <= staging[lane][1];
          end
        end
      end
    end
  end

  // Interpolation along x
  logic [1:0]            weight_x;
  logic [1:0]            weight_y;
  logic                  x_valid;
  logic [1:0]            x_weight_y;
  logic [PIXEL_BITS-1:0] x_pixel;
  logic                  x_half;
  logic                  x_first;
  logic                  x_last;
  logic [14:0]           x_top    [PIXEL_LANES][3];
  logic [14:0]           x_bottom [PIXEL_LANES][3];

  assign weight_x = pixel_step[3:2];
  assign weight_y = pixel_step[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= pixel_running;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_weight_y <= '0;
      x_pixel    <= '0;
      x_half     <= 1'b0;
      x_first    <= 1'b0;
      x_last     <= 1'b0;
      for (int lane = 0; lane < PIXEL_LANES; lane++) begin
        for (int mode = 0; mode < 3; mode++) begin
          x_top[lane][mode]    <= '0;
          x_bottom[lane][mode] <= '0;
        end
      end
    end else if (pixel_running) begin
      x_weight_y <= weight_y;
      x_pixel    <= {column, weight_x, cell_row, weight_y};
      x_half     <= pixel_half;
      x_first    <= pixel_first;
      x_last     <= pixel_last && &pixel_step;
      for (int lane = 0; lane < PIXEL_LANES; lane++) begin
        for (int mode = 0; mode < 3; mode++) begin
          x_top[lane][mode]    <= blend_x(corner[lane][0][mode], corner[lane][1][mode], weight_x);
          x_bottom[lane][mode] <= blend_x(corner[lane][2][mode], corner[lane][3][mode], weight_x);
        end
      end
    end
  end

  // Interpolation along y, rounded half up to eighths
  logic [16:0] y_sum [PIXEL_LANES][3];

  always_comb begin
    for (int lane = 0; lane < PIXEL_LANES; lane++) begin
      for (int mode = 0; mode < 3; mode++) begin
        y_sum[lane][mode] = blend_y(x_top[lane][mode], x_bottom[lane][mode], x_weight_y);
      end
    end
  end

  // Tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
    end else begin
      tok_valid <= x_valid;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_pixel <= '0;
      tok_ds    <= '0;
      tok_hs    <= '0;
      tok_mc    <= '0;
      tok_half  <= 1'b0;
      tok_first <= 1'b0;
      tok_last  <= 1'b0;
    end else if (x_valid) begin
      tok_pixel <= x_pixel;
      tok_half  <= x_half;
      tok_first <= x_first;
      tok_last  <= x_last;
      for (int lane = 0; lane < PIXEL_LANES; lane++) begin
        tok_ds[13*lane +: 13] <= y_sum[lane][0][16:4];
        tok_hs[13*lane +: 13] <= y_sum[lane][1][16:4];
        tok_mc[13*lane +: 13] <= y_sum[lane][2][16:4];
      end
    end
  end

  // Gate enable from free-running control state
  assign gate_enable = read_running || pixel_running || start_line != '0 || prefetch_busy || tag_valid != '0 || cfg_read || x_valid;

endmodule
