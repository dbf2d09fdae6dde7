// ============================================================================
// ptw_fault.sv: fault classifier, syndrome log and interrupts
// ============================================================================

module ptw_fault (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        fault_valid,
  input  logic [47:0] fault_va,
  input  logic [11:0] fault_trans_id,
  input  logic [3:0]  fault_stream,
  input  logic [47:0] fault_address,
  input  logic [3:0]  fault_entry,
  input  logic [3:0]  fault_tag,
  input  logic        fault_stage,
  input  logic [1:0]  fault_level,
  input  logic [1:0]  fault_type,
  input  logic        fault_s1_walk,
  input  logic        fault_s1_bypass,

  input  logic        fault_access_valid,
  input  logic        fault_access_write,
  input  logic [7:0]  fault_access_address,
  input  logic [31:0] fault_access_wdata,
  output logic        fault_access_done,
  output logic [31:0] fault_access_rdata,

  output logic        irq_guest,
  output logic        irq_hyp
);

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam logic [7:0] ADDRESS_IRQ_STATUS  = 8'h0C;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE  = 8'h0D;
  localparam logic [7:0] ADDRESS_LOG_CONTROL = 8'h0E;
  localparam logic [7:0] ADDRESS_LOG_STATUS  = 8'h10;
  localparam logic [7:0] ADDRESS_LOG_DATA0   = 8'h11;
  localparam logic [7:0] ADDRESS_LOG_DATA3   = 8'h14;

  // ==========================================================================
  // Fault capture
  // ==========================================================================

  logic         record_valid;
  logic [126:0] record;
  logic         record_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= fault_valid;
    end
  end

  ptw_clock_gate u_record_clock_gate (
    .clk         (clk),
    .enable      (fault_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  // Syndrome record layout
  always_ff @(posedge record_clk) begin
    record <= {fault_s1_bypass, fault_s1_walk, fault_type, fault_level, fault_stage,
               fault_tag, fault_entry, fault_address,
               fault_stream, fault_trans_id, fault_va};
  end

  // ==========================================================================
  // Log pointers
  // ==========================================================================

  logic [7:0] count;
  logic [6:0] head;
  logic [6:0] tail;
  logic       overflow;
  logic       log_full;
  logic       log_empty;
  logic       write_record;
  logic       pop;
  logic       clear_overflow;

  assign log_full     = count[7];
  assign log_empty    = (count == 8'd0);
  assign write_record = record_valid & ~log_full;

  assign pop            = fault_access_valid & fault_access_write & (fault_access_address == ADDRESS_LOG_CONTROL) &
                          fault_access_wdata[0] & ~log_empty;
  assign clear_overflow = fault_access_valid & fault_access_write & (fault_access_address == ADDRESS_LOG_CONTROL) &
                          fault_access_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      head     <= '0;
      tail     <= '0;
      overflow <= 1'b0;
    end else begin
      if (write_record) begin
        tail <= tail + 7'd1;
      end

      if (pop) begin
        head <= head + 7'd1;
      end

      if (write_record && !pop) begin
        count <= count + 8'd1;
      end else if (pop && !write_record) begin
        count <= count - 8'd1;
      end

      // A dropped record wins over a clear in the same cycle
      if (record_valid && log_full) begin
        overflow <= 1'b1;
      end else if (clear_overflow) begin
        overflow <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Log macros
  // ==========================================================================

  logic        read_pending;
  logic        read_issue;
  logic        read_returned;
  logic        log_enable;
  logic [6:0]  log_address;
  logic [63:0] log_lo_data;
  logic [63:0] log_hi_data;

  // A record write takes the port, and a register read waits for a free cycle
  assign read_issue  = read_pending & ~write_record;
  assign log_enable  = write_record | read_issue;
  assign log_address = write_record ? tail : head;

  ptw_sram_1p u_log_lo (
    .clk        (clk),
    .enable     (log_enable),
    .write      (write_record),
    .address    (log_address),
    .write_data (record[63:0]),
    .read_data  (log_lo_data)
  );

  ptw_sram_1p u_log_hi (
    .clk        (clk),
    .enable     (log_enable),
    .write      (write_record),
    .address    (log_address),
    .write_data ({1'b0, record[126:64]}),
    .read_data  (log_hi_data)
  );

  // ==========================================================================
  // Interrupt status
  // ==========================================================================

  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;

  assign irq_set   = {2{record_valid}} & {record[120], ~record[120]};
  assign irq_clear = {2{fault_access_valid & fault_access_write & (fault_access_address == ADDRESS_IRQ_STATUS)}} &
                     fault_access_wdata[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b11;
      irq_guest  <= 1'b0;
      irq_hyp    <= 1'b0;
    end else begin
      irq_status <= irq_set | (irq_status & ~irq_clear);

      if (fault_access_valid && fault_access_write && (fault_access_address == ADDRESS_IRQ_ENABLE)) begin
        irq_enable <= fault_access_wdata[1:0];
      end

      irq_guest <= irq_status[0] & irq_enable[0];
      irq_hyp   <= irq_status[1] & irq_enable[1];
    end
  end

  // ==========================================================================
  // Register answer
  // ==========================================================================

  logic        log_data_read;
  logic        record_read;
  logic [1:0]  read_word;
  logic [31:0] local_word;
  logic [31:0] record_word;

  assign log_data_read = (fault_access_address >= ADDRESS_LOG_DATA0) && (fault_access_address <= ADDRESS_LOG_DATA3);
  assign record_read   = ~fault_access_write & log_data_read & ~log_empty;
  assign read_word     = fault_access_address[1:0] - 2'd1;

  // Words of the oldest record
  always_comb begin
    case (read_word)
      2'd0:    record_word = log_lo_data[31:0];
      2'd1:    record_word = log_lo_data[63:32];
      2'd2:    record_word = log_hi_data[31:0];
      default: record_word = log_hi_data[63:32];
    endcase
  end

  always_comb begin
    case (fault_access_address)
      ADDRESS_IRQ_STATUS: local_word = {30'd0, irq_status};
      ADDRESS_IRQ_ENABLE: local_word = {30'd0, irq_enable};
      ADDRESS_LOG_STATUS: local_word = {23'd0, overflow, count};
      default:            local_word = '0;
    endcase
  end

  // An empty log reads 0 without a macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending      <= 1'b0;
      read_returned     <= 1'b0;
      fault_access_done <= 1'b0;
    end else begin
      if (fault_access_valid && record_read) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end

      read_returned     <= read_issue;
      fault_access_done <= read_returned || (fault_access_valid && !record_read);
    end
  end

  always_ff @(posedge clk) begin
    if (read_returned) begin
      fault_access_rdata <= record_word;
    end else if (fault_access_valid) begin
      fault_access_rdata <= local_word;
    end
  end

endmodule
