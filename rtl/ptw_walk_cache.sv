// ============================================================================
// ptw_walk_cache.sv: four-way walk cache with tree PLRU
// ============================================================================

module ptw_walk_cache
  import ptw_pkg::*;
#(
  parameter int KEY_BITS  = S2_KEY_BITS,
  parameter int DATA_BITS = S2_DATA_BITS,
  parameter bit PARITY    = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Operation at the macro stage
  input  logic                 op_valid,
  input  logic [1:0]           op_code,
  input  logic                 op_kill,
  input  logic [6:0]           op_set,
  input  logic [KEY_BITS-1:0]  op_key,

  // Lookup result, registered after the compare
  output logic                 result_hit,
  output logic [DATA_BITS-1:0] result_data,

  // Fill request
  input  logic                 fill_request,
  input  logic [6:0]           fill_set,
  input  logic [KEY_BITS-1:0]  fill_key,
  input  logic [DATA_BITS-1:0] fill_data,
  output logic                 fill_accept,
  output logic                 fill_busy,

  // Pipeline slot reservations
  output logic                 post_read,
  output logic                 post_write,
  input  logic                 grant_read,
  input  logic                 grant_write,

  // Invalidate
  input  logic                 invalidate,
  input  logic                 sweep_busy
);

  // ==========================================================================
  // Fill unit
  // ==========================================================================

  localparam logic [2:0] FILL_IDLE       = 3'd0;
  localparam logic [2:0] FILL_POST_READ  = 3'd1;
  localparam logic [2:0] FILL_READ_GAP   = 3'd2;
  localparam logic [2:0] FILL_POST_WRITE = 3'd3;
  localparam logic [2:0] FILL_WRITE_WAIT = 3'd4;

  logic [2:0]           fill_state;
  logic [6:0]           fill_set_q;
  logic [KEY_BITS-1:0]  fill_key_q;
  logic [DATA_BITS-1:0] fill_data_q;
  logic                 fill_parity_q;
  logic [3:0]           fill_way_q;
  logic                 fill_clock;
  logic                 fill_write_now;
  logic                 fill_read_done;
  logic [3:0]           fill_way_next;

  assign fill_accept      = (fill_state == FILL_IDLE) && fill_request && !sweep_busy && !invalidate;
  assign fill_busy        = (fill_state != FILL_IDLE);
  assign post_read        = (fill_state == FILL_POST_READ);
  assign post_write       = (fill_state == FILL_POST_WRITE);
  assign fill_write_now   = op_valid && (op_code == CACHE_FILL_WRITE) && !op_kill &&
                            (fill_state == FILL_WRITE_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE:       if (fill_accept)    fill_state <= FILL_POST_READ;
        FILL_POST_READ:  if (grant_read)     fill_state <= FILL_READ_GAP;
        FILL_READ_GAP:                       fill_state <= FILL_POST_WRITE;
        FILL_POST_WRITE: if (grant_write)    fill_state <= FILL_WRITE_WAIT;
        FILL_WRITE_WAIT: if (fill_write_now) fill_state <= FILL_IDLE;
        default:                             fill_state <= FILL_IDLE;
      endcase
    end
  end

  // Fill word registers
  // Parity is taken from the registered word in the read gap, long before
  // the write, to keep the XOR tree off the walker's fill select.
  logic fill_parity_load;

  assign fill_parity_load = (fill_state == FILL_READ_GAP);

  ptw_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_accept || fill_read_done || fill_parity_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    if (fill_accept) begin
      fill_set_q  <= fill_set;
      fill_key_q  <= fill_key;
      fill_data_q <= fill_data;
    end
    if (fill_parity_load) begin
      fill_parity_q <= PARITY && ((^fill_key_q) ^ (^fill_data_q));
    end
    if (fill_read_done) begin
      fill_way_q <= fill_way_next;
    end
  end

  // ==========================================================================
  // Macro stage
  // ==========================================================================

  logic        is_lookup;
  logic        is_fill_read;
  logic        is_sweep;
  logic [6:0]  macro_address;
  logic [63:0] tag_write_word;
  logic [63:0] data_write_word;
  logic [3:0]  tag_enable;
  logic [3:0]  data_enable;
  logic        tag_write;
  logic [63:0] tag_read [4];
  logic [63:0] data_read [4];

  assign is_lookup    = op_valid && (op_code == CACHE_LOOKUP);
  assign is_fill_read = op_valid && (op_code == CACHE_FILL_READ) && !op_kill;
  assign is_sweep     = op_valid && (op_code == CACHE_SWEEP);

  assign macro_address = (op_code == CACHE_FILL_READ || op_code == CACHE_FILL_WRITE) ? fill_set_q : op_set;
  assign tag_write     = fill_write_now || is_sweep;

  always_comb begin
    tag_write_word  = '0;
    data_write_word = '0;
    if (!is_sweep) begin
      tag_write_word[KEY_BITS-1:0] = fill_key_q;
      tag_write_word[63]           = fill_parity_q;
      data_write_word[DATA_BITS-1:0] = fill_data_q;
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_enable[way]  = is_lookup || is_fill_read || is_sweep || (fill_write_now && fill_way_q[way]);
      data_enable[way] = is_lookup || (fill_write_now && fill_way_q[way]);
    end
  end

  // Way macros
  ptw_sram_1p u_tag0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write),
    .address    (macro_address),
    .write_data (tag_write_word),
    .read_data  (tag_read[0])
  );

  ptw_sram_1p u_tag1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write),
    .address    (macro_address),
    .write_data (tag_write_word),
    .read_data  (tag_read[1])
  );

  ptw_sram_1p u_tag2 (
    .clk        (clk),
    .enable     (tag_enable[2]),
    .write      (tag_write),
    .address    (macro_address),
    .write_data (tag_write_word),
    .read_data  (tag_read[2])
  );

  ptw_sram_1p u_tag3 (
    .clk        (clk),
    .enable     (tag_enable[3]),
    .write      (tag_write),
    .address    (macro_address),
    .write_data (tag_write_word),
    .read_data  (tag_read[3])
  );

  ptw_sram_1p u_data0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (fill_write_now),
    .address    (macro_address),
    .write_data (data_write_word),
    .read_data  (data_read[0])
  );

  ptw_sram_1p u_data1 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (fill_write_now),
    .address    (macro_address),
    .write_data (data_write_word),
    .read_data  (data_read[1])
  );

  ptw_sram_1p u_data2 (
    .clk        (clk),
    .enable     (data_enable[2]),
    .write      (fill_write_now),
    .address    (macro_address),
    .write_data (data_write_word),
    .read_data  (data_read[2])
  );

  ptw_sram_1p u_data3 (
    .clk        (clk),
    .enable     (data_enable[3]),
    .write      (fill_write_now),
    .address    (macro_address),
    .write_data (data_write_word),
    .read_data  (data_read[3])
  );

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  logic                compare_lookup;
  logic                compare_fill;
  logic [6:0]          compare_set;
  logic [KEY_BITS-1:0] compare_key;
  logic [3:0]          way_match;
  logic [3:0]          way_valid;
  logic [DATA_BITS-1:0] selected_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_lookup <= 1'b0;
      compare_fill   <= 1'b0;
    end else begin
      compare_lookup <= is_lookup;
      compare_fill   <= is_fill_read && (fill_state == FILL_READ_GAP || fill_state == FILL_POST_WRITE ||
                                         fill_state == FILL_WRITE_WAIT || fill_state == FILL_POST_READ);
    end
  end

  // The key register sits at the macro edge, so no mux follows the read
  always_ff @(posedge clk) begin
    compare_set <= macro_address;
    compare_key <= (op_code == CACHE_FILL_READ) ? fill_key_q : op_key;
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_match[way] = (tag_read[way][KEY_BITS-1:0] == compare_key);
      way_valid[way] = tag_read[way][0];
    end
  end

  always_comb begin
    selected_data = '0;
    for (int way = 0; way < 4; way++) begin
      selected_data = selected_data | (data_read[way][DATA_BITS-1:0] & {DATA_BITS{way_match[way]}});
    end
  end

  logic [3:0] hit_way_q;
  logic [6:0] hit_set_q;
  logic       hit_touch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_hit  <= 1'b0;
      hit_touch_q <= 1'b0;
    end else begin
      result_hit  <= compare_lookup && (|way_match);
      hit_touch_q <= compare_lookup && (|way_match);
    end
  end

  always_ff @(posedge clk) begin
    result_data <= selected_data;
    hit_way_q   <= way_match;
    hit_set_q   <= compare_set;
  end

  // ==========================================================================
  // Tree PLRU
  // ==========================================================================

  // Bit 0 picks the half, bit 1 the way of ways 0 and 1, bit 2 of ways 2 and 3.
  logic [2:0] plru [128];
  logic [2:0] plru_fill_set;
  logic [2:0] plru_hit_set;
  logic [3:0] victim;
  logic       plru_clock;
  logic       plru_touch;
  logic [6:0] plru_touch_set;
  logic [2:0] plru_touched;
  logic [2:0] plru_fill_touched;
  logic [2:0] plru_hit_touched;

  assign plru_fill_set = plru[fill_set_q];
  assign plru_hit_set  = plru[hit_set_q];

  always_comb begin
    if (!plru_fill_set[0]) begin
      victim = plru_fill_set[1] ? 4'b0010 : 4'b0001;
    end else begin
      victim = plru_fill_set[2] ? 4'b1000 : 4'b0100;
    end
  end

  // Way of an equal valid tag, else an invalid way, else the victim
  assign fill_read_done = compare_fill;

  always_comb begin
    if (|way_match) begin
      fill_way_next = way_match[0] ? 4'b0001 :
                      way_match[1] ? 4'b0010 :
                      way_match[2] ? 4'b0100 : 4'b1000;
    end else if (!(&way_valid)) begin
      fill_way_next = !way_valid[0] ? 4'b0001 :
                      !way_valid[1] ? 4'b0010 :
                      !way_valid[2] ? 4'b0100 : 4'b1000;
    end else begin
      fill_way_next = victim;
    end
  end

  // Fills and sweeps take the update port before a hit
  // Both updates are formed from registers, and the late fill decision only
  // chooses between them, so no set read follows it.
  assign plru_touch     = fill_write_now || hit_touch_q;
  assign plru_touch_set = fill_write_now ? fill_set_q : hit_set_q;
  assign plru_touched   = fill_write_now ? plru_fill_touched : plru_hit_touched;

  always_comb begin
    plru_fill_touched = plru_fill_set;
    if (fill_way_q[0] || fill_way_q[1]) begin
      plru_fill_touched[0] = 1'b1;
      plru_fill_touched[1] = fill_way_q[0];
    end else begin
      plru_fill_touched[0] = 1'b0;
      plru_fill_touched[2] = fill_way_q[2];
    end
  end

  always_comb begin
    plru_hit_touched = plru_hit_set;
    if (hit_way_q[0] || hit_way_q[1]) begin
      plru_hit_touched[0] = 1'b1;
      plru_hit_touched[1] = hit_way_q[0];
    end else begin
      plru_hit_touched[0] = 1'b0;
      plru_hit_touched[2] = hit_way_q[2];
    end
  end

  ptw_clock_gate u_plru_gate (
    .clk         (clk),
    .enable      (plru_touch || is_sweep || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (plru_clock)
  );

  always_ff @(posedge plru_clock) begin
    for (int set = 0; set < 128; set++) begin
      if (is_sweep && (op_set == set[6:0])) begin
        plru[set] <= 3'b000;
      end else if (plru_touch && (plru_touch_set == set[6:0])) begin
        plru[set] <= plru_touched;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A fill's read of its set never finds two valid equal tags
  always @(posedge clk) begin
    if (rst_n && compare_fill) begin
      fill_single_copy: assert ((way_match & (way_match - 4'd1)) == 4'd0)
        else $error("ptw_walk_cache: set %0d holds two valid equal tags", compare_set);
    end
  end

endmodule
