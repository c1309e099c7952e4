// ============================================================================
// fsa_bank_pipe.sv : seven-stage read-modify-write bank pipe
// ============================================================================

module fsa_bank_pipe
  import fsa_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          scan_enable,

  // Queue head
  input  logic                          head_valid,
  input  bank_op_t                      head_op,
  output logic                          head_pop,

  // SRAM pair
  output logic                          read_enable,
  output logic                          read_memory,
  output logic [WORD_WIDTH-1:0]         read_address,
  output logic                          capture_memory,
  input  logic [CODE_WIDTH-1:0]         read_data,
  output logic                          write_enable,
  output logic                          write_memory,
  output logic [WORD_WIDTH-1:0]         write_address,
  output logic [CODE_WIDTH-1:0]         write_data,

  // Cache entry
  output logic [ENTRY_INDEX_WIDTH-1:0]  entry_read_index,
  input  flow_record_t                  entry_read_value,
  input  logic                          entry_read_poison,
  output logic                          entry_write_valid,
  output logic [ENTRY_INDEX_WIDTH-1:0]  entry_write_index,
  output flow_record_t                  entry_write_value,
  output logic                          entry_write_poison,
  output logic                          entry_release_valid,
  output logic [ENTRY_INDEX_WIDTH-1:0]  entry_release_index,

  // Error injection
  input  logic                          inject_armed,
  input  logic [6:0]                    inject_first,
  input  logic [6:0]                    inject_second,
  input  logic                          inject_double,
  input  logic [1:0]                    inject_bank,
  output logic                          inject_taken,

  // Error report
  output logic                          error_corrected,
  output logic                          error_uncorrectable,
  output logic [FLOW_WIDTH-1:0]         error_flow,
  output logic                          error_memory
);

  // Stage valids
  logic                         p0_valid;
  logic                         p1_valid;
  logic                         p2_valid;
  logic                         p3_valid;
  logic                         p4_valid;
  logic                         p5_valid;
  logic                         p6_valid;

  // Stage data
  bank_op_t                     p0_op;
  bank_op_t                     p1_op;
  bank_op_t                     p2_op;
  logic [RECORD_WIDTH-1:0]      p2_record;
  logic [CHECK_WIDTH-1:0]       p2_syndrome;
  bank_op_t                     p3_op;
  flow_record_t                 p3_record;
  logic                         p3_corrected;
  logic                         p3_uncorrectable;
  logic                         p3_forward;
  logic [WORD_WIDTH-1:0]        p4_word;
  logic                         p4_memory;
  logic [ENTRY_INDEX_WIDTH-1:0] p4_entry;
  logic [15:0]                  p4_length;
  logic [7:0]                   p4_flags;
  logic [15:0]                  p4_rtt;
  flow_record_t                 p4_operand;
  logic                         p4_poison;
  logic [WORD_WIDTH-1:0]        p5_word;
  logic                         p5_memory;
  logic [ENTRY_INDEX_WIDTH-1:0] p5_entry;
  flow_record_t                 p5_record;
  logic                         p5_poison;
  logic [WORD_WIDTH-1:0]        p6_word;
  logic                         p6_memory;
  logic [ENTRY_INDEX_WIDTH-1:0] p6_entry;
  logic [CODE_WIDTH-1:0]        p6_code;

  // Gated stage clocks
  logic                         p0_clock;
  logic                         p1_clock;
  logic                         p2_clock;
  logic                         p3_clock;
  logic                         p4_clock;
  logic                         p5_clock;
  logic                         p6_clock;

  // Stage logic
  logic                         port_conflict;
  logic [CHECK_WIDTH-1:0]       p1_check;
  logic [CHECK_WIDTH-1:0]       p1_syndrome;
  logic [RECORD_WIDTH-1:0]      p2_corrected_record;
  logic                         p2_corrected;
  logic                         p2_uncorrectable;
  flow_record_t                 p3_operand;
  logic                         p3_poison;
  flow_record_t                 p4_merged;
  flow_record_t                 p4_result;
  logic [CHECK_WIDTH-1:0]       p5_check;
  logic [CODE_WIDTH-1:0]        p5_code;
  logic [CODE_WIDTH-1:0]        inject_mask;

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  // A miss waits in its queue while P5 holds a write to the same SRAM, because
  // its P0 read would meet that write at P6 on the single port.
  assign port_conflict = ~head_op.hit & p5_valid & p5_memory == head_op.memory;
  assign head_pop      = head_valid & ~port_conflict;

  always_ff @(posedge clock) begin
    if (reset) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
    end else begin
      p0_valid <= head_pop;
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage clock gates
  // --------------------------------------------------------------------------

  fsa_clock_gate u_p0_gate (
    .clock       (clock),
    .enable      (head_pop | reset),
    .test_enable (scan_enable),
    .gated_clock (p0_clock)
  );

  fsa_clock_gate u_p1_gate (
    .clock       (clock),
    .enable      (p0_valid | reset),
    .test_enable (scan_enable),
    .gated_clock (p1_clock)
  );

  fsa_clock_gate u_p2_gate (
    .clock       (clock),
    .enable      (p1_valid | reset),
    .test_enable (scan_enable),
    .gated_clock (p2_clock)
  );

  fsa_clock_gate u_p3_gate (
    .clock       (clock),
    .enable      (p2_valid | reset),
    .test_enable (scan_enable),
    .gated_clock (p3_clock)
  );

  fsa_clock_gate u_p4_gate (
    .clock       (clock),
    .enable      (p3_valid | reset),
    .test_enable (scan_enable),
    .gated_clock (p4_clock)
  );

  fsa_clock_gate u_p5_gate (
    .clock       (clock),
    .enable      (p4_valid | reset),
    .test_enable (scan_enable),
    .gated_clock (p5_clock)
  );

  fsa_clock_gate u_p6_gate (
    .clock       (clock),
    .enable      (p5_valid | reset),
    .test_enable (scan_enable),
    .gated_clock (p6_clock)
  );

  // --------------------------------------------------------------------------
  // P0 read issue
  // --------------------------------------------------------------------------

  always_ff @(posedge p0_clock) begin
    p0_op <= head_op;
  end

  // A hit takes its operand from the cache and skips the read
  assign read_enable  = p0_valid & ~p0_op.hit;
  assign read_memory  = p0_op.memory;
  assign read_address = p0_op.word;

  // --------------------------------------------------------------------------
  // P1 syndrome
  // --------------------------------------------------------------------------

  always_ff @(posedge p1_clock) begin
    p1_op <= p0_op;
  end

  assign capture_memory = p1_op.memory;

  fsa_secded_enc u_syndrome (
    .record (read_data[RECORD_WIDTH-1:0]),
    .check  (p1_check)
  );

  assign p1_syndrome = p1_check ^ read_data[CODE_WIDTH-1:RECORD_WIDTH];

  // --------------------------------------------------------------------------
  // P2 correction
  // --------------------------------------------------------------------------

  always_ff @(posedge p2_clock) begin
    p2_op       <= p1_op;
    p2_record   <= read_data[RECORD_WIDTH-1:0];
    p2_syndrome <= p1_syndrome;
  end

  fsa_secded_dec u_correct (
    .record           (p2_record),
    .syndrome         (p2_syndrome),
    .corrected_record (p2_corrected_record),
    .corrected        (p2_corrected),
    .uncorrectable    (p2_uncorrectable)
  );

  // --------------------------------------------------------------------------
  // P3 transport and operand select
  // --------------------------------------------------------------------------

  // Error status counts only where a read was issued. The forward flag is set
  // when the operation ahead uses the same entry, because that one writes the
  // entry at P4 in the cycle in which this one reads it at P3.
  always_ff @(posedge p3_clock) begin
    p3_op            <= p2_op;
    p3_record        <= flow_record_t'(p2_corrected_record);
    p3_corrected     <= ~p2_op.hit & p2_corrected;
    p3_uncorrectable <= ~p2_op.hit & p2_uncorrectable;
    p3_forward       <= p3_valid & p3_op.entry == p2_op.entry;
  end

  assign error_corrected     = p3_valid & p3_corrected;
  assign error_uncorrectable = p3_valid & p3_uncorrectable;
  assign error_flow          = {p3_op.word, 2'(BANK)};
  assign error_memory        = p3_op.memory;

  assign entry_read_index = p3_op.entry;

  // The entry is read one stage early. The result that P4 writes in this cycle
  // is therefore forwarded around the entry register.
  always_comb begin
    if (~p3_op.hit) begin
      p3_operand = p3_record;
      p3_poison  = p3_uncorrectable;
    end else if (p3_forward) begin
      p3_operand = p4_result;
      p3_poison  = p4_poison;
    end else begin
      p3_operand = entry_read_value;
      p3_poison  = entry_read_poison;
    end
  end

  // --------------------------------------------------------------------------
  // P4 merge
  // --------------------------------------------------------------------------

  always_ff @(posedge p4_clock) begin
    p4_word    <= p3_op.word;
    p4_memory  <= p3_op.memory;
    p4_entry   <= p3_op.entry;
    p4_length  <= p3_op.length;
    p4_flags   <= p3_op.flags;
    p4_rtt     <= p3_op.rtt;
    p4_operand <= p3_operand;
    p4_poison  <= p3_poison;
  end

  fsa_merge u_merge (
    .operand (p4_operand),
    .length  (p4_length),
    .flags   (p4_flags),
    .rtt     (p4_rtt),
    .result  (p4_merged)
  );

  // An uncorrectable operand is kept as read and stays poisoned
  assign p4_result = p4_poison ? p4_operand : p4_merged;

  assign entry_write_valid  = p4_valid;
  assign entry_write_index  = p4_entry;
  assign entry_write_value  = p4_result;
  assign entry_write_poison = p4_poison;

  // --------------------------------------------------------------------------
  // P5 encode
  // --------------------------------------------------------------------------

  always_ff @(posedge p5_clock) begin
    p5_word   <= p4_word;
    p5_memory <= p4_memory;
    p5_entry  <= p4_entry;
    p5_record <= p4_result;
    p5_poison <= p4_poison;
  end

  fsa_secded_enc u_encode (
    .record (p5_record),
    .check  (p5_check)
  );

  assign p5_code = {p5_check ^ (p5_poison ? POISON_PATTERN : '0), p5_record};

  // Error injection
  assign inject_taken = p5_valid & inject_armed & inject_bank == 2'(BANK);
  assign inject_mask  = (CODE_WIDTH'(1) << inject_first) ^ (inject_double ? CODE_WIDTH'(1) << inject_second : '0);

  // --------------------------------------------------------------------------
  // P6 write
  // --------------------------------------------------------------------------

  always_ff @(posedge p6_clock) begin
    p6_word   <= p5_word;
    p6_memory <= p5_memory;
    p6_entry  <= p5_entry;
    p6_code   <= inject_taken ? p5_code ^ inject_mask : p5_code;
  end

  assign write_enable  = p6_valid;
  assign write_memory  = p6_memory;
  assign write_address = p6_word;
  assign write_data    = p6_code;

  // Announced from P5 because the cache registers it. The count falls as P6
  // issues the write.
  assign entry_release_valid = p5_valid;
  assign entry_release_index = p5_entry;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The stages hold random values until a reset has acted, and the checks
  // look back six cycles. They therefore wait for a reset and start eight
  // cycles after its last cycle.
  logic       reset_seen     = 1'b0;
  logic [2:0] reset_distance = '0;
  logic       checks_enabled;

  always_ff @(posedge clock) begin
    if (reset) begin
      reset_seen     <= 1'b1;
      reset_distance <= '0;
    end else if (reset_distance != 3'd7) begin
      reset_distance <= reset_distance + 3'd1;
    end
  end

  assign checks_enabled = reset_seen & reset_distance == 3'd7;

  // Every operation reaches P6 exactly six cycles after it was in P0
  p0_to_p6_valid : assert property (
    @(posedge clock) disable iff (reset | ~checks_enabled)
    p6_valid == $past(p0_valid, 6)
  );

  p0_to_p6_operation : assert property (
    @(posedge clock) disable iff (reset | ~checks_enabled)
    ~p6_valid || {p6_memory, p6_word, p6_entry} == $past({p0_op.memory, p0_op.word, p0_op.entry}, 6)
  );
`endif

endmodule
