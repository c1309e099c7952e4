// ============================================================================
// fsa_tile_tb.sv : self-checking top-level testbench of the tile
// ============================================================================

module fsa_tile_tb;

  import fsa_tile_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real FABRIC_PERIOD = 1.0;
  localparam real REG_PERIOD    = 5.0;
  localparam real DRIVE_DELAY   = 0.1;

  // Bench tolerances in core cycles
  localparam int FLIP_TOLERANCE    = 3;
  localparam int GRACE_MARGIN      = 4;
  localparam int SWEEP_SLACK       = 12;
  localparam int RESET_ACT_EDGES   = 4;
  localparam int FLIP_AFTER_EXPORT = 40;
  localparam int LATCH_DELAY       = 24;
  localparam int READY_SETTLE      = 16;
  localparam int EXPORT_TAIL       = 8;
  localparam int EXPORT_START      = 100;
  localparam int ACCESS_REG_CYCLES = 20;
  localparam int MAXIMUM_ERRORS    = 10;

  string test_name;
  string case_directory;
  int    seed;
  real   core_period;
  real   watchdog_ns;
  int    errors = 0;

  // ==========================================================================
  // Ports of the tile
  // ==========================================================================

  logic         core_clk     = 1'b0;
  logic         fabric_clk   = 1'b0;
  logic         reg_clk      = 1'b0;
  logic         core_rst_n   = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         reg_rst_n    = 1'b0;

  logic         md_valid     = 1'b0;
  logic [63:0]  md_data      = '0;
  logic         md_ready;
  logic         md_epoch;

  logic         csr_req      = 1'b0;
  logic         csr_write    = 1'b0;
  logic [5:0]   csr_addr     = '0;
  logic [31:0]  csr_wdata    = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic         ex_valid;
  logic         ex_ready     = 1'b0;
  logic         ex_last;
  logic [127:0] ex_data;

  logic [511:0] pt_in_data   = '0;
  logic [63:0]  pt_in_ecc    = '0;
  logic         pt_in_valid  = 1'b0;
  logic [511:0] pt_out_data;
  logic [63:0]  pt_out_ecc;
  logic         pt_out_valid;

  logic         scan_en      = 1'b0;
  logic [15:0]  scan_in      = '0;
  logic [15:0]  scan_out;

  fsa_tile dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .md_valid     (md_valid),
    .md_ready     (md_ready),
    .md_data      (md_data),
    .md_epoch     (md_epoch),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .ex_valid     (ex_valid),
    .ex_ready     (ex_ready),
    .ex_last      (ex_last),
    .ex_data      (ex_data),
    .pt_in_data   (pt_in_data),
    .pt_in_ecc    (pt_in_ecc),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_ecc   (pt_out_ecc),
    .pt_out_valid (pt_out_valid),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  longint cycle = 0;

  function automatic void error(input string message);
    errors++;
    $display("BENCH FAIL: %s at %0t ps, core cycle %0d: %s", test_name, $realtime, cycle, message);
    if (errors >= MAXIMUM_ERRORS)
      $error("%0d mismatches, run stopped", errors);
  endfunction

  function automatic void bench_fault(input string message);
    error({"bench stimulus: ", message});
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0)
      $error("%0d mismatches", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench's own generators keep every run repeatable whatever the simulator's seed.
  logic [31:0] random_state;
  logic [31:0] bus_random_state;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] random_word();
    return next_random(random_state);
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic logic random_percent(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [63:0] random_metadata(input logic [9:0] flow, input logic epoch);
    logic [15:0] length;
    logic [15:0] rtt;
    int          choice;

    choice = random_range(0, 9);
    if (choice < 6)
      length = 16'(random_range(64, 1518));
    else if (choice < 7)
      length = 16'hFFFF;
    else
      length = 16'(random_word());

    rtt = random_percent(30) ? 16'd0 : 16'(random_range(1, 65535));
    return make_metadata(flow, epoch, length, 8'(random_word()), rtt, 13'(random_word()));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // High phase rounded to the picosecond, so that the period is exact
  function automatic real high_phase(input real period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  task automatic run_core_clock(input real phase);
    #(phase);
    forever begin
      core_clk = 1'b1;
      #(high_phase(core_period));
      core_clk = 1'b0;
      #(core_period - high_phase(core_period));
    end
  endtask

  task automatic run_fabric_clock(input real phase);
    #(phase);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  endtask

  task automatic run_reg_clock(input real phase);
    #(phase);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] control_model;
  logic [31:0] length_model;
  logic [31:0] grace_model;

  function automatic void reset_register_model();
    control_model = '0;
    length_model  = RESET_EPOCH_LENGTH;
    grace_model   = RESET_GRACE;
  endfunction

  function automatic void store_register(input logic [5:0] address, input logic [31:0] data);
    case (address)
      REG_CONTROL:
        control_model = data & 32'h0000_FF01;
      REG_EPOCH_LENGTH:
        length_model = (data[23:0] < 24'd4096) ? RESET_EPOCH_LENGTH : {8'd0, data[23:0]};
      REG_GRACE:
        grace_model = ({20'd0, data[11:0]} > MAXIMUM_GRACE) ? MAXIMUM_GRACE : {20'd0, data[11:0]};
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Register port master
  // ==========================================================================

  realtime master_edge = 0;
  logic    csr_abandon;
  int      reset_events = 0;

  task automatic register_access(
      input  logic        write,
      input  logic [5:0]  address,
      input  logic [31:0] data,
      output logic [31:0] read_data,
      output logic        acknowledged);
    int waited;
    int resets_before;

    if ($realtime != master_edge)
      @(posedge reg_clk);
    #(DRIVE_DELAY);
    csr_write     = write;
    csr_addr      = address;
    csr_wdata     = data;
    csr_req       = 1'b1;
    acknowledged  = 1'b0;
    read_data     = '0;
    waited        = 0;
    resets_before = reset_events;

    forever begin
      @(posedge reg_clk);
      waited++;
      if (csr_ack) begin
        acknowledged = 1'b1;
        read_data    = csr_rdata;
        break;
      end
      if (csr_abandon)
        break;
      if (waited > 400) begin
        error($sformatf("register access to index %0d never acknowledged", address));
        break;
      end
    end

    if (acknowledged && write && read_data != '0)
      error($sformatf("write to index %0d returned csr_rdata %08h, expected 0", address, read_data));
    if (acknowledged && reset_events == resets_before && waited > ACCESS_REG_CYCLES)
      error($sformatf("register access took %0d reg_clk cycles", waited));

    #(DRIVE_DELAY);
    csr_req = 1'b0;

    if (acknowledged) begin
      waited = 0;
      while (csr_ack) begin
        @(posedge reg_clk);
        if (++waited > 4)
          break;
      end
    end
    master_edge = $realtime;
  endtask

  task automatic register_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        acknowledged;

    register_access(1'b1, address, data, read_data, acknowledged);
    if (acknowledged)
      store_register(address, data);
  endtask

  task automatic register_read(input logic [5:0] address, output logic [31:0] data);
    logic acknowledged;

    register_access(1'b0, address, '0, data, acknowledged);
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;

    register_read(address, data);
    if (data != expected)
      error($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  int   reg_reset_low_edges = 0;
  int   acks_in_request = 0;
  int   request_low_edges = 0;
  logic previous_request = 0;
  logic previous_ack = 0;
  logic [31:0] previous_rdata = 0;
  logic reg_monitor_armed = 0;

  task automatic reg_domain();
    forever begin
      @(posedge reg_clk);

      if (!reg_rst_n) begin
        reg_reset_low_edges++;
        if (reg_reset_low_edges == 1)
          reset_events++;
        if (reg_reset_low_edges >= RESET_ACT_EDGES) begin
          reg_monitor_armed = 1'b1;
          if (csr_ack)
            error("csr_ack high during the register reset");
        end
      end else begin
        reg_reset_low_edges = 0;
      end

      if (reg_monitor_armed) begin
        if (csr_ack && !previous_ack) begin
          if (!previous_request)
            error("csr_ack rose without a request");
          else if (acks_in_request != 0)
            error("csr_ack rose twice for one request");
          acks_in_request++;
        end
        if (csr_ack && previous_ack && csr_rdata != previous_rdata)
          error("csr_rdata changed while csr_ack was high");
        if (csr_req && !previous_request)
          acks_in_request = 0;
        request_low_edges = csr_req ? 0 : request_low_edges + 1;
        if (request_low_edges >= 2 && csr_ack)
          error("csr_ack not lowered in the cycle after csr_req fell");
      end

      previous_request = csr_req;
      previous_ack     = csr_ack;
      previous_rdata   = csr_rdata;
    end
  endtask

  // ==========================================================================
  // Pass-through driver and checker
  // ==========================================================================

  logic         bus_traffic;
  int           bus_valid_percent;
  logic [576:0] bus_driven = 0;
  logic [575:0] bus_expected = 0;
  logic         bus_expected_known = 0;
  logic         bus_load_certain = 0;
  logic         bus_load_possible = 0;
  logic         bus_started = 0;
  int           fabric_low_edges = 0;
  int           fabric_high_edges = 0;
  longint       bus_words = 0;

  task automatic drive_bus();
    logic [576:0] word;

    for (int i = 0; i < 18; i++)
      word[i * 32 +: 32] = next_random(bus_random_state);
    word[576] = bus_traffic && (int'(next_random(bus_random_state) % 100) < bus_valid_percent);
    {pt_in_valid, pt_in_ecc, pt_in_data} = word;
  endtask

  task automatic fabric_domain();
    logic [575:0] seen;

    forever begin
      @(posedge fabric_clk);
      seen = {pt_out_ecc, pt_out_data};

      // Output of the last capture
      if (bus_started) begin
        if (pt_out_valid != bus_driven[576])
          error($sformatf("pt_out_valid %0b, expected %0b from the cycle before", pt_out_valid, bus_driven[576]));
        if (bus_load_certain) begin
          bus_expected       = bus_driven[575:0];
          bus_expected_known = 1'b1;
        end else if (bus_load_possible && seen == bus_driven[575:0]) begin
          bus_expected       = seen;
          bus_expected_known = 1'b1;
        end else if (bus_load_possible && !bus_expected_known) begin
          bus_expected       = seen;
          bus_expected_known = 1'b1;
        end
        if (bus_expected_known && seen != bus_expected)
          error(bus_load_certain ? "pass-through word lost or changed" : "pass-through data not held");
        if (bus_driven[576])
          bus_words++;
      end

      // Capture at this edge
      if (fabric_rst_n) begin
        fabric_high_edges++;
        fabric_low_edges = 0;
      end else begin
        fabric_low_edges++;
        fabric_high_edges = 0;
      end
      bus_driven        = {pt_in_valid, pt_in_ecc, pt_in_data};
      bus_load_certain  = pt_in_valid || fabric_low_edges >= RESET_ACT_EDGES;
      bus_load_possible = bus_load_certain || fabric_high_edges < RESET_ACT_EDGES;
      bus_started       = 1'b1;

      #(DRIVE_DELAY);
      drive_bus();
    end
  endtask

  // ==========================================================================
  // Record source
  // ==========================================================================

  typedef enum logic [1:0] {SOURCE_QUEUE, SOURCE_SPREAD} source_mode_t;
  typedef enum logic [1:0] {READY_LOW, READY_HIGH, READY_RANDOM} ready_mode_t;

  typedef struct packed {
    logic        stamp_current;
    logic [63:0] data;
  } queued_record_t;

  source_mode_t   source_mode;
  queued_record_t record_queue[$];
  int             source_valid_percent;
  logic [1:0]     spread_banks [4];
  int             spread_index = 0;
  logic           md_moved = 0;
  ready_mode_t    ready_mode;
  int             ready_percent;

  function automatic void push_record(input logic [63:0] data, input logic stamp_current);
    record_queue.push_back({stamp_current, data});
  endfunction

  function automatic void push_current(input logic [9:0] flow);
    push_record(random_metadata(flow, 1'b0), 1'b1);
  endfunction

  function automatic void choose_spread_order();
    logic [1:0] order [4];
    int         j;
    logic [1:0] swap;

    for (int i = 0; i < 4; i++)
      order[i] = 2'(i);
    for (int i = 3; i > 0; i--) begin
      j        = random_range(0, i);
      swap     = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    spread_banks = order;
  endfunction

  // No bank twice in any four consecutive records
  function automatic logic [9:0] spread_flow();
    logic [9:0] flow;

    flow         = {8'(random_word()), spread_banks[spread_index % 4]};
    spread_index = spread_index + 1;
    return flow;
  endfunction

  task automatic drive_core();
    queued_record_t entry;

    if (md_moved || !md_valid) begin
      md_valid = 1'b0;
      if (source_mode == SOURCE_SPREAD) begin
        md_data  = random_metadata(spread_flow(), md_epoch);
        md_valid = 1'b1;
      end else if (record_queue.size() != 0 && random_percent(source_valid_percent)) begin
        entry = record_queue.pop_front();
        if (entry.stamp_current)
          entry.data[10] = md_epoch;
        md_data  = entry.data;
        md_valid = 1'b1;
      end
    end

    case (ready_mode)
      READY_LOW:    ex_ready = 1'b0;
      READY_HIGH:   ex_ready = 1'b1;
      READY_RANDOM: ex_ready = random_percent(ready_percent);
      default:      ex_ready = 1'b0;
    endcase
  endtask

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef enum logic [1:0] {CORE_RESET, CORE_SWEEP, CORE_RUN} core_state_t;

  typedef struct packed {
    logic        memory;
    logic [31:0] epoch_number;
    longint      close_low;
    longint      close_high;
    logic        latched;
    logic        enable;
    logic [7:0]  tile_id;
  } export_job_t;

  typedef struct packed {
    logic        memory;
    logic [63:0] data;
  } uncertain_record_t;

  core_state_t       core_state;
  int                core_low_edges = 0;
  longint            core_release_cycle = 0;

  logic [119:0]      model_record    [2][FLOWS];
  logic              model_poisoned  [2][FLOWS];
  logic              model_corrected [2][FLOWS];
  uncertain_record_t uncertain_records[$];
  export_job_t       export_jobs[$];

  logic              current_memory;
  logic [31:0]       memory_epoch [2];
  longint            flips;
  longint            epoch_start_cycle = 0;
  longint            active_length = 0;
  longint            grace_latched = 0;
  longint            grace_low = 0;
  longint            grace_high = 0;
  longint            last_flip_cycle = 0;
  longint            export_end_cycle [2];

  longint            late_minimum;
  longint            late_maximum;
  longint            overrun_expected;
  longint            exports_sent;
  longint            sec_expected;
  longint            ded_expected;
  logic [31:0]       ded_location_expected;

  longint            records_accepted = 0;
  longint            records_counted = 0;
  longint            stall_cycles = 0;
  logic              measuring = 0;
  longint            measure_cycles = 0;
  longint            measure_accepted = 0;

  logic              export_active;
  logic [119:0]      expected_record    [FLOWS];
  logic              expected_poisoned  [FLOWS];
  logic              expected_corrected [FLOWS];
  logic [63:0]       export_uncertain[$];
  export_job_t       export_job;
  int                export_index = 0;
  logic [31:0]       export_crc = 0;
  logic              export_ready_unbroken = 0;
  logic [127:0]      export_capture [EXPORT_WORDS];
  logic              hold_pending;
  longint            ready_low_cycle = 0;
  logic [128:0]      hold_word = 0;

  function automatic void clear_memory_model(input logic memory);
    for (int f = 0; f < FLOWS; f++) begin
      model_record[memory][f]    = '0;
      model_poisoned[memory][f]  = 1'b0;
      model_corrected[memory][f] = 1'b0;
    end
  endfunction

  function automatic void reset_scoreboard();
    clear_memory_model(1'b0);
    clear_memory_model(1'b1);
    uncertain_records.delete();
    export_jobs.delete();
    current_memory        = 1'b0;
    memory_epoch[0]       = '0;
    memory_epoch[1]       = '0;
    flips                 = 0;
    export_end_cycle[0]   = -1;
    export_end_cycle[1]   = -1;
    late_minimum          = 0;
    late_maximum          = 0;
    overrun_expected      = 0;
    exports_sent          = 0;
    sec_expected          = 0;
    ded_expected          = 0;
    ded_location_expected = '0;
    export_active         = 1'b0;
    export_uncertain.delete();
    hold_pending          = 1'b0;
    reset_register_model();
  endfunction

  // ==========================================================================
  // Record classification
  // ==========================================================================

  function automatic void count_record(input logic memory, input logic [63:0] data);
    logic [9:0] flow;

    flow = metadata_flow(data);
    records_counted++;
    if (!model_poisoned[memory][flow])
      model_record[memory][flow] = update_record(model_record[memory][flow], data);
  endfunction

  function automatic void accept_record(input logic [63:0] data);
    logic   memory;
    longint age;

    memory = data[10];
    records_accepted++;
    if (memory == md_epoch) begin
      count_record(memory, data);
      return;
    end

    if (cycle + LOOKUP_LATENCY + GRACE_MARGIN >= epoch_start_cycle + active_length - FLIP_TOLERANCE)
      bench_fault("record for a memory that is not current sent too close to a flip");

    age = cycle - last_flip_cycle;
    if (flips == 0 || age >= grace_high + GRACE_MARGIN) begin
      late_minimum++;
      late_maximum++;
    end else if (age + LOOKUP_LATENCY + GRACE_MARGIN <= grace_low) begin
      count_record(memory, data);
    end else if (export_active && export_job.memory == memory) begin
      export_uncertain.push_back(data);
    end else begin
      uncertain_records.push_back({memory, data});
    end
  endfunction

  // ==========================================================================
  // Flip handling
  // ==========================================================================

  function automatic int pending_job(input logic memory);
    for (int i = 0; i < export_jobs.size(); i++)
      if (export_jobs[i].memory == memory)
        return i;
    return -1;
  endfunction

  function automatic void handle_flip();
    logic        retired;
    longint      expiry;
    int          job_index;
    int          dropped;
    longint      export_end;
    export_job_t job;

    retired   = current_memory;
    expiry    = epoch_start_cycle + active_length;
    job_index = pending_job(~retired);

    if (cycle < expiry - FLIP_TOLERANCE)
      error($sformatf("flip %0d cycles before the epoch length", expiry - cycle));

    // The last words may still wait in the output buffer after the memory is cleared
    export_end = export_end_cycle[~retired];
    if (job_index == 0 && export_active && EXPORT_WORDS - export_index <= EXPORT_TAIL) begin
      export_end = cycle;
    end else if (job_index >= 0) begin
      if (export_jobs[job_index].enable || !export_jobs[job_index].latched)
        error($sformatf("flip with %0d words of the last export unsent, epochs merge",
                        export_active ? EXPORT_WORDS - export_index : EXPORT_WORDS));
      export_jobs.delete(job_index);
    end

    if (cycle > expiry + FLIP_TOLERANCE) begin
      if (export_end < expiry - FLIP_TOLERANCE)
        error($sformatf("flip %0d cycles late", cycle - expiry));
      else if (cycle > export_end + FLIP_AFTER_EXPORT)
        error($sformatf("flip %0d cycles after the export ended", cycle - export_end));
      overrun_expected++;
    end

    // Records of a silent export are never resolved
    dropped = 0;
    for (int i = uncertain_records.size() - 1; i >= 0; i--)
      if (uncertain_records[i].memory == ~retired) begin
        uncertain_records.delete(i);
        dropped++;
      end
    late_maximum += dropped;

    current_memory                = ~retired;
    flips++;
    memory_epoch[current_memory]  = 32'(flips);
    clear_memory_model(current_memory);
    grace_low                     = (grace_latched < grace_model) ? grace_latched : grace_model;
    grace_high                    = (grace_latched > grace_model) ? grace_latched : grace_model;
    grace_latched                 = grace_model;
    last_flip_cycle               = cycle;
    epoch_start_cycle             = cycle;
    active_length                 = length_model;

    job.memory       = retired;
    job.epoch_number = memory_epoch[retired];
    job.close_low    = cycle + grace_low;
    job.close_high   = cycle + grace_high;
    job.latched      = 1'b0;
    job.enable       = 1'b0;
    job.tile_id      = '0;
    export_jobs.push_back(job);
  endfunction

  function automatic void latch_control(inout export_job_t job);
    job.latched = 1'b1;
    job.enable  = control_model[0];
    job.tile_id = control_model[15:8];
  endfunction

  // ==========================================================================
  // Export check
  // ==========================================================================

  function automatic logic [127:0] expected_word(input int flow, input logic [119:0] record);
    return record_word(record, expected_corrected[flow], expected_poisoned[flow]);
  endfunction

  function automatic logic [127:0] captured_record(input int flow);
    return export_capture[(flow / 16) * PACKET_WORDS + 1 + flow % 16];
  endfunction

  // The memory takes no record after its close, so its model is final here
  function automatic void begin_export();
    logic memory;

    memory = export_job.memory;
    for (int f = 0; f < FLOWS; f++) begin
      expected_record[f]    = model_record[memory][f];
      expected_poisoned[f]  = model_poisoned[memory][f];
      expected_corrected[f] = model_corrected[memory][f];
    end
    export_uncertain.delete();
    for (int i = 0; i < uncertain_records.size(); i++)
      if (uncertain_records[i].memory == memory)
        export_uncertain.push_back(uncertain_records[i].data);
    for (int i = uncertain_records.size() - 1; i >= 0; i--)
      if (uncertain_records[i].memory == memory)
        uncertain_records.delete(i);
  endfunction

  function automatic void finish_export();
    logic         affected [FLOWS];
    logic [119:0] trial [FLOWS];
    int           count;
    int           shown;
    int           found;
    logic         match;
    logic [9:0]   flow;

    for (int f = 0; f < FLOWS; f++)
      affected[f] = 1'b0;
    count = export_uncertain.size();
    foreach (export_uncertain[i])
      affected[metadata_flow(export_uncertain[i])] = 1'b1;

    // Flows with certain records only
    shown = 0;
    for (int f = 0; f < FLOWS; f++)
      if (!affected[f] && captured_record(f) != expected_word(f, expected_record[f])) begin
        if (shown < 4)
          error($sformatf("epoch %0d flow %0d exported %032h, expected %032h", export_job.epoch_number, f,
                          captured_record(f), expected_word(f, expected_record[f])));
        shown++;
      end

    // Records around the end of grace: counted ones are a prefix in arrival order
    found = -1;
    for (int k = 0; k <= count && found < 0; k++) begin
      trial = expected_record;
      for (int i = 0; i < k; i++) begin
        flow = metadata_flow(export_uncertain[i]);
        if (!expected_poisoned[flow])
          trial[flow] = update_record(trial[flow], export_uncertain[i]);
      end
      match = 1'b1;
      for (int f = 0; f < FLOWS; f++)
        if (affected[f] && captured_record(f) != expected_word(f, trial[f]))
          match = 1'b0;
      if (match)
        found = k;
    end

    if (found < 0) begin
      error($sformatf("epoch %0d: no order of the %0d records around the end of grace matches the export",
                      export_job.epoch_number, count));
      found = 0;
    end
    late_minimum += count - found;
    late_maximum += count - found;
    export_uncertain.delete();
  endfunction

  function automatic void export_word(input logic [127:0] word, input logic last);
    int packet;
    int position;

    if (!export_active) begin
      if (export_jobs.size() == 0 || cycle < export_jobs[0].close_low) begin
        error("export word outside an export");
        return;
      end
      export_job = export_jobs[0];
      if (!export_job.latched) begin
        latch_control(export_job);
        export_jobs[0] = export_job;
      end
      if (!export_job.enable) begin
        error("export sent although export_enable was low at the close");
        return;
      end
      begin_export();
      export_active         = 1'b1;
      export_index          = 0;
      export_ready_unbroken = (cycle - ready_low_cycle > READY_SETTLE);
    end

    packet   = export_index / PACKET_WORDS;
    position = export_index % PACKET_WORDS;
    export_capture[export_index] = word;

    if (last != (position == PACKET_WORDS - 1))
      error($sformatf("ex_last %0b on word %0d of packet %0d", last, position, packet));

    if (position == 0) begin
      export_crc = 32'hFFFF_FFFF;
      if (word != header_word(export_job.tile_id, export_job.epoch_number, 10'(packet * 16)))
        error($sformatf("header of packet %0d is %032h, expected %032h", packet, word,
                        header_word(export_job.tile_id, export_job.epoch_number, 10'(packet * 16))));
    end

    if (position == PACKET_WORDS - 1) begin
      if (word != {96'd0, ~export_crc})
        error($sformatf("trailer of packet %0d is %032h, expected CRC %08h", packet, word, ~export_crc));
    end else begin
      export_crc = crc32_word(export_crc, word);
    end

    export_index++;
    if (export_index == EXPORT_WORDS) begin
      finish_export();
      export_end_cycle[export_job.memory] = cycle;
      exports_sent++;
      export_active = 1'b0;
      void'(export_jobs.pop_front());
    end
  endfunction

  // ==========================================================================
  // Core domain monitor
  // ==========================================================================

  task automatic sample_core();
    logic moved_word;

    cycle++;
    md_moved = md_valid && md_ready;

    // Reset and sweep
    if (!core_rst_n) begin
      if (core_state != CORE_RESET) begin
        core_state     = CORE_RESET;
        core_low_edges = 0;
        reset_events++;
        reset_scoreboard();
      end
      core_low_edges++;
      if (core_low_edges >= RESET_ACT_EDGES) begin
        if (md_ready)
          error("md_ready high during the core reset");
        if (ex_valid)
          error("ex_valid high during the core reset");
      end
      return;
    end

    if (core_state == CORE_RESET) begin
      core_state         = CORE_SWEEP;
      core_release_cycle = cycle;
      grace_latched      = grace_model;
    end

    if (core_state == CORE_SWEEP) begin
      if (ex_valid)
        error("ex_valid high during the start-up sweep");
      if (!md_ready) begin
        if (cycle - core_release_cycle > SWEEP_CYCLES + SWEEP_SLACK)
          error("md_ready still low after the start-up sweep");
        return;
      end
      if (cycle - core_release_cycle < SWEEP_CYCLES)
        error($sformatf("md_ready rose %0d cycles after the core reset, before the sweep ended",
                        cycle - core_release_cycle));
      if (md_epoch)
        error("md_epoch is 1 after the start-up sweep");
      core_state        = CORE_RUN;
      epoch_start_cycle = cycle;
      last_flip_cycle   = cycle;
      active_length     = RESET_EPOCH_LENGTH;
      grace_latched     = grace_model;
    end

    // Epoch flips
    if (md_epoch != current_memory)
      handle_flip();
    else if (cycle > epoch_start_cycle + active_length + FLIP_TOLERANCE) begin
      int   job_index;
      logic waiting;
      job_index = pending_job(~current_memory);
      waiting   = (job_index >= 0 && export_jobs[job_index].enable)
                  || (export_end_cycle[~current_memory] > last_flip_cycle
                      && cycle <= export_end_cycle[~current_memory] + FLIP_AFTER_EXPORT);
      if (!waiting)
        error("flip missing after the epoch length");
    end

    foreach (export_jobs[i])
      if (!export_jobs[i].latched && cycle >= export_jobs[i].close_high + LATCH_DELAY) begin
        export_job_t job;
        job = export_jobs[i];
        latch_control(job);
        export_jobs[i] = job;
      end

    // Records
    if (md_moved)
      accept_record(md_data);
    if (md_valid && !md_ready)
      stall_cycles++;
    if (measuring) begin
      measure_cycles++;
      if (md_moved)
        measure_accepted++;
    end

    // Export stream
    if (hold_pending && (!ex_valid || {ex_last, ex_data} != hold_word))
      error("export word changed or withdrawn before it moved");
    hold_pending = ex_valid && !ex_ready;
    hold_word    = {ex_last, ex_data};

    moved_word = ex_valid && ex_ready;
    if (export_active && !ex_valid && export_ready_unbroken)
      error("gap in the export stream while ex_ready was high");
    if (!ex_ready) begin
      ready_low_cycle       = cycle;
      export_ready_unbroken = 1'b0;
    end
    if (ex_valid && !export_active && !moved_word
        && (export_jobs.size() == 0 || cycle < export_jobs[0].close_low))
      error("ex_valid high outside an export");
    if (!ex_valid && !export_active && export_jobs.size() != 0 && export_jobs[0].latched
        && export_jobs[0].enable && cycle == export_jobs[0].close_high + EXPORT_START)
      error("export not started after the close");
    if (moved_word)
      export_word(ex_data, ex_last);
  endtask

  task automatic core_domain();
    forever begin
      @(posedge core_clk);
      sample_core();
      #(DRIVE_DELAY);
      drive_core();
    end
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_core(input longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  task automatic wait_sweep_end();
    longint limit;

    limit = cycle + 2000;
    while (core_state != CORE_RUN) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        error("start-up sweep never ended");
        return;
      end
    end
  endtask

  task automatic wait_flips(input longint target);
    longint limit;

    limit = cycle + (target - flips + 1) * (active_length + 16384);
    while (flips < target) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        error($sformatf("flip %0d never came", target));
        return;
      end
    end
  endtask

  task automatic wait_exports(input longint target);
    longint limit;

    limit = cycle + 3 * 16384;
    while (exports_sent < target) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        error($sformatf("export %0d never finished", target));
        return;
      end
    end
  endtask

  task automatic wait_source_empty();
    longint limit;

    limit = cycle + 2 * record_queue.size() + 20000;
    while (record_queue.size() != 0 || md_valid) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        error("records not taken");
        return;
      end
    end
    wait_core(LOOKUP_LATENCY + 16);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_reset_length(input int core_edges, input int fabric_edges, input int reg_edges);
    fork
      repeat (core_edges) @(posedge core_clk);
      repeat (fabric_edges) @(posedge fabric_clk);
      repeat (reg_edges) @(posedge reg_clk);
    join
  endtask

  task automatic pulse_core_reset(input int extra_cycles);
    #(random_range(1, 800) * 0.001);
    core_rst_n = 1'b0;
    wait_reset_length(32 + extra_cycles, 0, 5);
    #(random_range(1, 800) * 0.001);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int extra_cycles);
    #(random_range(1, 4900) * 0.001);
    reg_rst_n = 1'b0;
    wait_reset_length(0, 0, 4 + extra_cycles);
    #(random_range(1, 800) * 0.001);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input int extra_cycles);
    #(random_range(1, 900) * 0.001);
    fabric_rst_n = 1'b0;
    wait_reset_length(0, 4 + extra_cycles, 0);
    #(random_range(1, 800) * 0.001);
    fabric_rst_n = 1'b1;
  endtask

  // All three at their minimum lengths, asserted in the same instant
  task automatic pulse_all_resets();
    #(random_range(1, 900) * 0.001);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    reg_rst_n    = 1'b0;
    fork
      begin
        wait_reset_length(32, 0, 5);
        core_rst_n = 1'b1;
      end
      begin
        wait_reset_length(0, 4, 0);
        fabric_rst_n = 1'b1;
      end
      begin
        wait_reset_length(0, 0, 4);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic release_resets();
    fork
      begin
        wait_reset_length(40, 0, 6);
        #(random_range(1, 800) * 0.001);
        core_rst_n = 1'b1;
      end
      begin
        wait_reset_length(0, 6, 0);
        #(random_range(1, 800) * 0.001);
        fabric_rst_n = 1'b1;
      end
      begin
        wait_reset_length(0, 0, 6);
        #(random_range(1, 800) * 0.001);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // CONTROL written while the sweep runs
  task automatic start_tile(input logic [31:0] control);
    release_resets();
    register_write(REG_CONTROL, control);
    wait_sweep_end();
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  task automatic check_counters(input longint expected_exports);
    logic [31:0] data;

    register_read(REG_LATE_COUNT, data);
    if (data < late_minimum || data > late_maximum)
      error($sformatf("LATE_COUNT %0d, expected %0d to %0d", data, late_minimum, late_maximum));
    expect_register(REG_SEC_COUNT, 32'(sec_expected), "SEC_COUNT");
    expect_register(REG_DED_COUNT, 32'(ded_expected), "DED_COUNT");
    expect_register(REG_DED_LOCATION, ded_location_expected, "DED_LOCATION");
    expect_register(REG_EXPORT_COUNT, 32'(expected_exports), "EXPORT_COUNT");
    expect_register(REG_OVERRUN_COUNT, 32'(overrun_expected), "OVERRUN_COUNT");
    expect_register(REG_EPOCH_NUMBER, 32'(flips), "EPOCH_NUMBER");
  endtask

  function automatic logic [31:0] quiet_status();
    return {30'd0, current_memory, 1'b1};
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    longint rate;

    watchdog_ns = 20000.0;
    ready_mode  = READY_HIGH;
    start_tile(32'h0000_A501);

    // md_epoch is defined only after the sweep, so stamped records start then,
    // and the rate is measured from the first cycle that offers one
    source_mode = SOURCE_SPREAD;
    wait_core(1);

    measuring = 1'b1;
    wait_flips(3);
    wait_exports(3);
    measuring   = 1'b0;
    source_mode = SOURCE_QUEUE;

    wait_core(64);
    check_counters(3);
    expect_register(REG_STATUS, quiet_status(), "STATUS");
    if (late_maximum != 0)
      error("records of the workload fell outside their epoch");

    rate = (measure_accepted * 1000) / measure_cycles;
    $display("workload: %0d records taken in %0d cycles, %0d counted, %0d flips, %0d exports, %0d pass-through words",
             measure_accepted, measure_cycles, records_counted, flips, exports_sent, bus_words);
    $display("FIGURE updates_per_kcycle %0d", rate);
  endtask

  // ==========================================================================
  // Test: bursts, one bank, random flows
  // ==========================================================================

  task automatic check_reset_values();
    expect_register(REG_STATUS, 32'h0000_0000, "STATUS during the start-up sweep");
    expect_register(REG_CONTROL, 32'h0000_0000, "CONTROL after reset");
    expect_register(REG_EPOCH_LENGTH, RESET_EPOCH_LENGTH, "EPOCH_LENGTH after reset");
    expect_register(REG_GRACE, RESET_GRACE, "GRACE after reset");
    for (int address = 4; address <= 11; address++)
      expect_register(6'(address), 32'd0, $sformatf("register %0d after reset", address));
    expect_register(6'd12, 32'd0, "unused index 12");
    expect_register(6'd63, 32'd0, "unused index 63");
    wait_sweep_end();
  endtask

  task automatic check_register_writes();
    expect_register(REG_STATUS, 32'h0000_0001, "STATUS after the sweep");

    register_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'h0000_FF01, "CONTROL fields");
    register_write(REG_CONTROL, 32'h0000_AA00);
    expect_register(REG_CONTROL, 32'h0000_AA00, "CONTROL");
    register_write(REG_CONTROL, 32'h0000_5501);
    expect_register(REG_CONTROL, 32'h0000_5501, "CONTROL");
    register_write(REG_CONTROL, 32'h0000_7701);

    register_write(REG_EPOCH_LENGTH, 32'hFFFF_FFFF);
    expect_register(REG_EPOCH_LENGTH, 32'h00FF_FFFF, "EPOCH_LENGTH field");
    register_write(REG_EPOCH_LENGTH, 32'd100);
    expect_register(REG_EPOCH_LENGTH, 32'd4096, "EPOCH_LENGTH under 4,096");
    register_write(REG_EPOCH_LENGTH, 32'h00AA_AAAA);
    expect_register(REG_EPOCH_LENGTH, 32'h00AA_AAAA, "EPOCH_LENGTH");
    register_write(REG_EPOCH_LENGTH, 32'h0055_5555);
    expect_register(REG_EPOCH_LENGTH, 32'h0055_5555, "EPOCH_LENGTH");
    register_write(REG_EPOCH_LENGTH, 32'd4096);

    register_write(REG_GRACE, 32'd4000);
    expect_register(REG_GRACE, MAXIMUM_GRACE, "GRACE over 2,560");
    register_write(REG_GRACE, 32'd0);
    expect_register(REG_GRACE, 32'd0, "GRACE of 0");
    register_write(REG_GRACE, 32'h0000_09FF);
    expect_register(REG_GRACE, 32'h0000_09FF, "GRACE");
    register_write(REG_GRACE, 32'h0000_0555);
    expect_register(REG_GRACE, 32'h0000_0555, "GRACE");
    register_write(REG_GRACE, 32'h0000_02AA);
    expect_register(REG_GRACE, 32'h0000_02AA, "GRACE");
    register_write(REG_GRACE, RESET_GRACE);

    register_write(REG_ECC_INJECT, 32'h7FFF_FFFF);
    expect_register(REG_ECC_INJECT, 32'h0003_7FFF, "ECC_INJECT fields");
    register_write(REG_ECC_INJECT, 32'h0002_2AAA);
    expect_register(REG_ECC_INJECT, 32'h0002_2AAA, "ECC_INJECT");
    register_write(REG_ECC_INJECT, 32'h0001_5555);
    expect_register(REG_ECC_INJECT, 32'h0001_5555, "ECC_INJECT");
    register_write(REG_ECC_INJECT, 32'd0);

    // Read-only and unused indices ignore writes
    register_write(REG_LATE_COUNT, 32'hFFFF_FFFF);
    register_write(REG_EPOCH_NUMBER, 32'h0000_0005);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_write(6'd20, 32'hFFFF_FFFF);
    expect_register(REG_LATE_COUNT, 32'd0, "LATE_COUNT after a write");
    expect_register(REG_EPOCH_NUMBER, 32'd0, "EPOCH_NUMBER after a write");
    expect_register(REG_STATUS, 32'h0000_0001, "STATUS after a write");
    expect_register(6'd20, 32'd0, "unused index 20 after a write");
  endtask

  task automatic send_burst(input logic [9:0] flow, input int length);
    longint stalls_before;
    longint start;

    wait_core(12);
    stalls_before = stall_cycles;
    start         = cycle;
    for (int i = 0; i < length; i++)
      push_current(flow);
    wait_source_empty();
    if (stall_cycles != stalls_before)
      error($sformatf("burst of %0d on flow %0d stalled for %0d cycles", length, flow,
                      stall_cycles - stalls_before));
  endtask

  task automatic test_bursts();
    watchdog_ns = 24000.0;
    ready_mode  = READY_RANDOM;
    ready_percent = 60;
    release_resets();
    check_reset_values();
    fork
      check_register_writes();
      send_traffic();
    join

    if (flips != 0)
      bench_fault("traffic ran into the first flip");
    wait_flips(1);
    send_evictions();
    if (flips != 1)
      bench_fault("traffic ran into the second flip");

    // Third epoch long enough for the replacement rounds, after the grace window
    register_write(REG_EPOCH_LENGTH, 32'd7000);
    wait_flips(2);
    wait_until_cycle(last_flip_cycle + 200);
    send_replacements();
    if (flips != 2)
      bench_fault("replacement rounds ran into the third flip");

    wait_flips(3);
    wait_exports(3);
    wait_core(64);
    check_counters(3);
    expect_register(REG_STATUS, quiet_status(), "STATUS");
  endtask

  // With every entry idle, the misses take the entries in turn from the
  // rotating pointer, so a flow stays cached through HOT_FLOW_ENTRIES - 1
  // misses to other flows and is replaced by the next. A single-bit error
  // injected into its word is overwritten unseen by a hit and counted in
  // SEC_COUNT by a miss.
  logic replacement_sent [FLOWS];

  function automatic logic [9:0] unsent_flow(input logic [1:0] bank);
    logic [9:0] flow;

    do
      flow = {8'(random_word()), bank};
    while (replacement_sent[flow]);
    replacement_sent[flow] = 1'b1;
    return flow;
  endfunction

  task automatic send_replacements();
    logic [9:0]  flow;
    logic [31:0] injection;
    logic [31:0] count;
    int          misses;

    for (int f = 0; f < FLOWS; f++)
      replacement_sent[f] = 1'b0;

    for (int round = 0; round < 24; round++) begin
      misses = HOT_FLOW_ENTRIES - 1 + round % 2;

      // Flow written once with a single-bit error
      flow      = unsent_flow(2'(random_word()));
      injection = inject_value(flow[1:0], random_range(0, 127), 0, 1'b0);
      register_write(REG_ECC_INJECT, injection);
      push_current(flow);
      wait_source_empty();
      expect_consumed(injection);

      // After a random pause, new flows with no bank twice in four, then the flow again
      wait_core(random_range(0, 20));
      for (int i = 0; i < misses; i++)
        push_current(unsent_flow(flow[1:0] + 2'(i + 1)));
      push_current(flow);
      wait_source_empty();

      if (misses == HOT_FLOW_ENTRIES)
        sec_expected++;
      register_read(REG_SEC_COUNT, count);
      if (count != 32'(sec_expected))
        error($sformatf("flow %0d after %0d misses to other flows: SEC_COUNT %0d, expected %0d, so the flow was %s",
                        flow, misses, count, sec_expected,
                        misses == HOT_FLOW_ENTRIES ? "still cached" : "replaced too early"));

      // A miscount is reported once, and the next round is judged on its own
      sec_expected = count;
    end
  endtask

  task automatic send_evictions();
    logic [1:0] bank;
    logic [9:0] flow;
    logic [9:0] hot [8];
    int         hot_count;
    int         lead;
    longint     waits_before;

    // Distinct flows of one bank, so that misses queue behind writes
    bank         = 2'(random_word());
    waits_before = stall_cycles;
    for (int i = 0; i < 256; i++)
      push_current({8'(i), bank});
    wait_source_empty();
    $display("bursts: 256 flows of bank %0d taken with %0d wait cycles", bank, stall_cycles - waits_before);

    // A flow comes back when the rotating pointer reaches its entry, 16 misses on
    for (int pattern = 0; pattern < 20; pattern++) begin
      flow   = 10'(random_word());
      lead   = random_range(8, 15);
      push_current(flow);
      for (int i = 0; i < lead; i++)
        push_current(spread_flow());
      push_current(flow);
      for (int i = 0; i < 16 - lead + random_range(-1, 1); i++)
        push_current(spread_flow());
      push_current(flow);
    end

    // A few hot flows among misses, so that entries in flight meet the pointer
    for (int i = 0; i < 2400; i++) begin
      if (i % 100 == 0) begin
        hot_count = 2 << ((i / 100) % 3);
        for (int j = 0; j < 8; j++)
          hot[j] = 10'(random_word());
      end
      push_current(random_percent(60) ? hot[random_range(0, hot_count - 1)] : spread_flow());
    end
    wait_source_empty();
  endtask

  task automatic send_traffic();
    logic [9:0] flow;
    logic [9:0] other;
    logic [9:0] third;
    logic [9:0] hot [32];

    // Every flow once
    for (int f = 0; f < FLOWS; f++)
      push_current(10'(f));
    wait_source_empty();

    // Bursts on one flow
    for (int i = 0; i < 8; i++)
      send_burst(10'(random_word()), random_range(8, 40));

    // Flows alternating in one bank
    flow  = 10'(random_word());
    other = {flow[9:2] + 8'd1, flow[1:0]};
    third = {flow[9:2] + 8'd77, flow[1:0]};
    for (int i = 0; i < 64; i++)
      push_current(i % 2 == 0 ? flow : other);
    for (int i = 0; i < 48; i++)
      push_current(i % 3 == 0 ? flow : (i % 3 == 1 ? other : third));
    for (int i = 0; i < 48; i++)
      push_current((i / 2) % 2 == 0 ? other : third);
    wait_source_empty();

    // Random flows with gaps, a hot set among them
    for (int i = 0; i < 32; i++)
      hot[i] = 10'(random_word());
    source_valid_percent = 70;
    for (int i = 0; i < 800; i++)
      push_current(random_percent(50) ? hot[random_range(0, 31)] : 10'(random_word()));
    wait_source_empty();
    source_valid_percent = 100;
  endtask

  // ==========================================================================
  // Test: each reset alone in mid-traffic
  // ==========================================================================

  task automatic test_resets();
    logic [31:0] data;
    logic        acknowledged;
    longint      start;

    watchdog_ns = 13000.0;
    ready_mode  = READY_RANDOM;
    ready_percent = 80;
    source_mode = SOURCE_SPREAD;
    start_tile(32'h0000_3301);
    register_write(REG_GRACE, 32'd80);

    // Register reset during an access, request held through it
    wait_core(300);
    fork
      register_access(1'b0, REG_CONTROL, '0, data, acknowledged);
      begin
        wait (csr_req);
        wait_core(random_range(0, 40));
        pulse_reg_reset(random_range(0, 4));
      end
    join
    if (!acknowledged || data != 32'h0000_3301)
      error($sformatf("read across a register reset returned %08h", data));

    // Access in the first reg_clk cycle after a register reset
    wait_core(100);
    pulse_reg_reset(2);
    expect_register(REG_GRACE, 32'd80, "GRACE kept through a register reset");
    expect_register(REG_CONTROL, 32'h0000_3301, "CONTROL kept through a register reset");

    // Fabric reset in mid-traffic
    wait_core(200);
    pulse_fabric_reset(random_range(0, 8));
    wait_core(300);
    pulse_fabric_reset(0);

    // Core reset in the middle of the first export
    wait_flips(1);
    wait_until_cycle(last_flip_cycle + 80 + random_range(100, 900));
    if (exports_sent != 0 || !export_active)
      bench_fault("core reset not inside the export");
    fork
      pulse_core_reset(random_range(0, 20));
      begin
        wait_core(6);
        register_access(1'b0, REG_EPOCH_NUMBER, '0, data, acknowledged);
        if (data != 32'd1 && data != 32'd0)
          error($sformatf("EPOCH_NUMBER read across a core reset returned %08h", data));
      end
    join

    // Accesses in the first cycles after the core reset
    expect_register(REG_CONTROL, 32'h0000_0000, "CONTROL after the core reset");
    expect_register(REG_EPOCH_NUMBER, 32'd0, "EPOCH_NUMBER after the core reset");
    register_write(REG_CONTROL, 32'h0000_3401);
    start = records_accepted;
    wait_sweep_end();
    wait_core(2);
    if (records_accepted == start)
      error("no record taken in the first cycle after the sweep");

    wait_flips(1);
    wait_exports(1);
    source_mode = SOURCE_QUEUE;
    wait_core(64);
    check_counters(1);
  endtask

  // ==========================================================================
  // Test: resets at their minimum length from a random start
  // ==========================================================================

  task automatic test_reset_minimum();
    logic [31:0] data;
    logic        acknowledged;

    watchdog_ns = 22000.0;
    ready_mode  = READY_RANDOM;
    ready_percent = 70;
    source_mode = SOURCE_SPREAD;
    start_tile(32'h0000_5101);

    // Core reset alone at a random point
    wait_core(random_range(300, 5200));
    pulse_core_reset(0);
    register_write(REG_CONTROL, 32'h0000_5201);
    wait_sweep_end();

    // Register reset alone during a register access
    wait_core(random_range(100, 1500));
    fork
      register_access(1'b0, REG_CONTROL, '0, data, acknowledged);
      begin
        wait (csr_req);
        wait_core(random_range(0, 44));
        pulse_reg_reset(0);
      end
    join
    if (!acknowledged || data != 32'h0000_5201)
      error($sformatf("CONTROL read across a register reset returned %08h", data));

    // Fabric reset alone
    wait_core(random_range(100, 1500));
    pulse_fabric_reset(0);

    wait_flips(1);
    wait_exports(1);
    check_counters(1);

    // All three together
    wait_core(random_range(0, 1200));
    fork
      pulse_all_resets();
      begin
        wait_core(random_range(0, 30));
        register_access(1'b0, REG_CONTROL, '0, data, acknowledged);
        if (acknowledged && data != 32'h0000_5201 && data != 32'h0000_0000)
          error($sformatf("CONTROL read across all resets returned %08h", data));
      end
    join
    expect_register(REG_CONTROL, 32'h0000_0000, "CONTROL after all resets");
    register_write(REG_CONTROL, 32'h0000_5301);
    wait_sweep_end();
    wait_flips(1);
    wait_exports(1);
    source_mode = SOURCE_QUEUE;
    wait_core(64);
    check_counters(1);
  endtask

  // ==========================================================================
  // Test: resets in every cycle of a register read
  // ==========================================================================

  // kind 0 core reset, 1 register reset with the request held, 2 register
  // reset with the request dropped, 3 both resets together
  task automatic read_against_reset(input int kind, input int offset, input logic [31:0] value);
    logic [31:0] data;
    logic        acknowledged;
    logic        legal;

    csr_abandon = 1'b0;
    fork
      register_access(1'b0, REG_CONTROL, '0, data, acknowledged);
      begin
        wait (csr_req);
        wait_core(offset);
        case (kind)
          0: pulse_core_reset(0);
          1: pulse_reg_reset(0);
          2: begin
            fork
              pulse_reg_reset(0);
              begin
                wait (!reg_rst_n);
                repeat (RESET_ACT_EDGES) @(posedge reg_clk);
                csr_abandon = 1'b1;
              end
            join
          end
          default: begin
            #(random_range(1, 800) * 0.001);
            core_rst_n = 1'b0;
            reg_rst_n  = 1'b0;
            fork
              begin
                wait_reset_length(32, 0, 5);
                core_rst_n = 1'b1;
              end
              begin
                wait_reset_length(0, 0, 4);
                reg_rst_n = 1'b1;
              end
            join
          end
        endcase
      end
    join
    csr_abandon = 1'b0;

    legal = (data == value) || ((kind == 0 || kind == 3) && data == 32'd0);
    if (acknowledged && !legal)
      error($sformatf("read with reset kind %0d at offset %0d returned %08h, expected %08h", kind, offset,
                      data, value));
    if (!acknowledged && kind != 2)
      error($sformatf("read with reset kind %0d at offset %0d was not served", kind, offset));

    // First access after the reset
    expect_register(REG_CONTROL, (kind == 0 || kind == 3) ? 32'd0 : value, "CONTROL after a reset in a read");
  endtask

  task automatic test_reset_csr();
    logic [31:0] value;
    longint      start;
    longint      access_cycles;

    watchdog_ns = 30000.0;
    ready_mode  = READY_HIGH;
    start_tile(32'h0000_A500);

    // Offsets cover one undisturbed read from request to acknowledge
    start = cycle;
    expect_register(REG_CONTROL, 32'h0000_A500, "CONTROL");
    access_cycles = cycle - start;

    for (int offset = 0; offset <= access_cycles; offset++)
      for (int kind = 0; kind < 4; kind++) begin
        value = {16'd0, 8'(random_range(1, 255)), 8'd0};
        register_write(REG_CONTROL, value);
        read_against_reset(kind, offset, value);
      end
    wait_sweep_end();
    check_counters(0);
  endtask

  // ==========================================================================
  // Test: export stalled across two flips
  // ==========================================================================

  task automatic test_stall_flips();
    logic [31:0] status;
    longint      flip_one;

    watchdog_ns = 16000.0;
    ready_mode  = READY_RANDOM;
    ready_percent = 50;
    start_tile(32'h0000_1101);

    // md_epoch is defined only after the sweep, so stamped records start then
    source_mode = SOURCE_SPREAD;

    wait_flips(1);
    flip_one = last_flip_cycle;
    wait_until_cycle(flip_one + 400);
    ready_mode = READY_LOW;

    // Timer expired, flip waiting on the stalled export
    wait_until_cycle(flip_one + 4096 + 300);
    register_read(REG_STATUS, status);
    if (status != 32'h0000_0033)
      error($sformatf("STATUS %08h with the flip waiting, expected 00000033", status));

    // Stall past a second epoch length
    wait_until_cycle(flip_one + 2 * 4096 + 400);
    if (flips != 1 || md_epoch != 1'b1)
      error("flip did not wait for the stalled export");
    ready_mode    = READY_RANDOM;
    ready_percent = 85;

    wait_flips(2);
    wait_exports(2);
    source_mode = SOURCE_QUEUE;
    wait_core(64);
    check_counters(2);
    if (overrun_expected != 1)
      error($sformatf("%0d flips waited, expected 1", overrun_expected));
    if (late_maximum != 0)
      error("records stamped with md_epoch were dropped across the delayed flip");
  endtask

  // ==========================================================================
  // Test: error injection
  // ==========================================================================

  function automatic logic [31:0] inject_value(input logic [1:0] bank, input int first, input int second,
                                               input logic double);
    return {1'b1, 13'd0, bank, 1'b0, double, 7'(second), 7'(first)};
  endfunction

  function automatic logic [119:0] data_mask(input int first, input int second, input logic double);
    logic [127:0] mask;

    mask        = '0;
    mask[first] = 1'b1;
    if (double)
      mask[second] = mask[second] ^ 1'b1;
    return mask[119:0];
  endfunction

  // Sixty-four flows below word 200 push every idle cache entry out
  task automatic flood_cache(input logic [9:0] avoid [6]);
    logic [9:0] flow;
    logic       clash;

    for (int i = 0; i < 64; i++) begin
      do begin
        flow  = {8'(random_range(0, 199)), 2'(i % 4)};
        clash = 1'b0;
        foreach (avoid[j])
          if (flow == avoid[j])
            clash = 1'b1;
      end while (clash);
      push_current(flow);
    end
    wait_source_empty();
  endtask

  task automatic arm_injection(input logic [31:0] value);
    register_write(REG_ECC_INJECT, value);
    expect_register(REG_ECC_INJECT, value, "ECC_INJECT armed");
  endtask

  task automatic expect_consumed(input logic [31:0] value);
    expect_register(REG_ECC_INJECT, {1'b0, value[30:0]}, "ECC_INJECT after its write");
  endtask

  task automatic test_ecc();
    logic [9:0]  flows [6];
    logic [9:0]  flow_single_export;
    logic [9:0]  flow_single_update;
    logic [9:0]  flow_double_update;
    logic [9:0]  flow_double_export;
    logic [9:0]  flow_after_export;
    logic [9:0]  flow_equal_data;
    logic [9:0]  flow_equal_check;
    watchdog_ns = 17000.0;
    ready_mode  = READY_HIGH;
    flow_single_export = {8'd17, 2'd2};
    flow_single_update = {8'd33, 2'd1};
    flow_double_update = {8'd51, 2'd3};
    flow_double_export = {8'd70, 2'd0};
    flow_after_export  = {8'd90, 2'd1};
    flow_equal_data    = {8'd240, 2'd0};
    flow_equal_check   = {8'd241, 2'd1};
    flows = '{flow_single_export, flow_single_update, flow_double_update, flow_double_export,
              flow_after_export, {8'd200, 2'd2}};

    // Armed during the sweep, which must leave it armed
    release_resets();
    register_write(REG_ECC_INJECT, inject_value(2'd2, 5, 0, 1'b0));
    if (core_state == CORE_RUN)
      bench_fault("injection not armed during the sweep");
    register_write(REG_CONTROL, 32'h0000_E101);
    wait_sweep_end();
    expect_register(REG_ECC_INJECT, inject_value(2'd2, 5, 0, 1'b0), "ECC_INJECT after the sweep");

    // Other banks leave it armed
    for (int i = 0; i < 12; i++)
      push_current({8'(100 + i), 2'(i % 2 == 0 ? 0 : (i % 4 == 1 ? 1 : 3))});
    wait_source_empty();
    expect_register(REG_ECC_INJECT, inject_value(2'd2, 5, 0, 1'b0), "ECC_INJECT after other banks");

    // Single-bit error left for the exporter
    push_current(flow_single_export);
    wait_source_empty();
    expect_consumed(inject_value(2'd2, 5, 0, 1'b0));
    model_corrected[0][flow_single_export] = 1'b1;
    sec_expected++;

    // Single-bit error read by an update, then a burst of hits
    arm_injection(inject_value(2'd1, 124, 0, 1'b0));
    push_current(flow_single_update);
    wait_source_empty();
    expect_consumed(inject_value(2'd1, 124, 0, 1'b0));
    flood_cache(flows);
    for (int i = 0; i < 8; i++)
      push_current(flow_single_update);
    wait_source_empty();
    sec_expected++;
    expect_register(REG_SEC_COUNT, 32'(sec_expected - 1), "SEC_COUNT after a burst on a corrected word");
    expect_register(REG_DED_COUNT, 32'd0, "DED_COUNT");

    // Arm for bank 1 during the export, which must leave it armed
    wait_flips(1);
    wait_until_cycle(last_flip_cycle + 200);
    arm_injection(inject_value(2'd1, 60, 0, 1'b0));
    wait_exports(1);
    wait_core(40);
    expect_register(REG_ECC_INJECT, inject_value(2'd1, 60, 0, 1'b0), "ECC_INJECT after the export");
    push_current(flow_after_export);
    wait_source_empty();
    expect_consumed(inject_value(2'd1, 60, 0, 1'b0));
    model_corrected[1][flow_after_export] = 1'b1;
    sec_expected++;

    // Double-bit error read by an update: not counted, poisoned
    arm_injection(inject_value(2'd3, 30, 95, 1'b1));
    push_current(flow_double_update);
    wait_source_empty();
    expect_consumed(inject_value(2'd3, 30, 95, 1'b1));
    flood_cache(flows);
    expect_register(REG_DED_COUNT, 32'd0, "DED_COUNT before the word is read");
    model_record[1][flow_double_update]   ^= data_mask(30, 95, 1'b1);
    model_poisoned[1][flow_double_update]  = 1'b1;
    ded_expected++;
    ded_location_expected = {1'b1, 19'd0, 1'b0, 1'b1, flow_double_update};
    for (int i = 0; i < 8; i++)
      push_current(flow_double_update);
    wait_source_empty();
    expect_register(REG_DED_COUNT, 32'(ded_expected), "DED_COUNT after a burst on a double error");
    expect_register(REG_DED_LOCATION, ded_location_expected, "DED_LOCATION of the update");

    // The poisoned word stays uncorrectable when read again
    flood_cache(flows);
    push_current(flow_double_update);
    wait_source_empty();
    ded_expected++;
    expect_register(REG_DED_COUNT, 32'(ded_expected), "DED_COUNT after a poisoned word is read again");

    // Double-bit error left for the exporter
    arm_injection(inject_value(2'd0, 3, 122, 1'b1));
    push_current(flow_double_export);
    wait_source_empty();
    expect_consumed(inject_value(2'd0, 3, 122, 1'b1));
    model_record[1][flow_double_export]   ^= data_mask(3, 122, 1'b1);
    model_poisoned[1][flow_double_export]  = 1'b1;
    ded_expected += 2;

    // Equal bit numbers in a double injection leave the word clean
    arm_injection(inject_value(2'd0, 5, 5, 1'b1));
    push_current(flow_equal_data);
    wait_source_empty();
    expect_consumed(inject_value(2'd0, 5, 5, 1'b1));
    arm_injection(inject_value(2'd1, 122, 122, 1'b1));
    push_current(flow_equal_check);
    wait_source_empty();
    expect_consumed(inject_value(2'd1, 122, 122, 1'b1));

    // Single-bit errors at random places in every bank, each read by an update
    for (int i = 0; i < 12; i++) begin
      register_write(REG_ECC_INJECT, inject_value(2'(i % 4), random_range(0, 127), 0, 1'b0));
      push_current({8'(210 + i), 2'(i % 4)});
      wait_source_empty();
    end
    flood_cache(flows);
    for (int i = 0; i < 12; i++)
      push_current({8'(210 + i), 2'(i % 4)});
    wait_source_empty();
    sec_expected += 12;
    if (flips != 1)
      bench_fault("error injection ran into the second flip");

    wait_flips(2);
    wait_exports(2);
    wait_core(64);
    check_counters(2);

    // After a core reset the first error is found by the exporter
    pulse_core_reset(0);
    register_write(REG_CONTROL, 32'h0000_E201);
    wait_sweep_end();
    for (int i = 0; i < 40; i++)
      push_current(spread_flow());
    wait_source_empty();
    arm_injection(inject_value(2'd2, 125, 127, 1'b1));
    push_current(flows[5]);
    wait_source_empty();
    expect_consumed(inject_value(2'd2, 125, 127, 1'b1));
    model_poisoned[0][flows[5]] = 1'b1;
    ded_expected          = 1;
    ded_location_expected = {1'b1, 19'd0, 1'b1, 1'b0, flows[5]};
    wait_flips(1);
    wait_exports(1);
    wait_core(64);
    check_counters(1);
  endtask

  // ==========================================================================
  // Test: single-bit errors in every bit of every bank
  // ==========================================================================

  // Arms one single-bit error and writes it with one update of the flow
  task automatic inject_single(input logic [9:0] flow, input int bit_index);
    register_write(REG_ECC_INJECT, inject_value(flow[1:0], bit_index, 0, 1'b0));
    push_current(flow);
    while (record_queue.size() != 0 || md_valid)
      @(posedge core_clk);
    wait_core(16);
  endtask

  // Code bit of an odd-weight column, in the column order of the specification
  function automatic int code_bit(input logic [7:0] column);
    int index;

    if ($countones(column) == 1)
      return 120 + $clog2(int'(column));
    index = 0;
    for (int weight = 3; weight <= 7; weight += 2)
      for (int value = 0; value < 256; value++)
        if ($countones(8'(value)) == weight) begin
          if (8'(value) == column)
            return index;
          index++;
        end
    return -1;
  endfunction

  // The check bit of the lowest syndrome bit and the bit whose column is the rest
  function automatic void double_pair(input logic [7:0] syndrome, output int first, output int second);
    int low;

    low = 0;
    while (!syndrome[low])
      low++;
    first  = 120 + low;
    second = code_bit(syndrome ^ 8'(1 << low));
  endfunction

  task automatic inject_double(input logic [9:0] flow, input int first, input int second);
    register_write(REG_ECC_INJECT, inject_value(flow[1:0], first, second, 1'b1));
    push_current(flow);
    while (record_queue.size() != 0 || md_valid)
      @(posedge core_clk);
    wait_core(16);
  endtask

  task automatic test_ecc_sweep();
    logic [9:0] flows [6];
    logic [9:0] flow;
    int         first;
    int         second;
    int         count;

    watchdog_ns = 90000.0;
    ready_mode  = READY_HIGH;
    flows       = '{10'd1020, 10'd1021, 10'd1022, 10'd1023, 10'd1019, 10'd1018};
    start_tile(32'h0000_EC01);
    register_write(REG_EPOCH_LENGTH, 32'd46000);
    wait_flips(1);

    // Every bit in every bank, each word read back by an update
    for (int bank = 0; bank < 4; bank++)
      for (int bit_index = 0; bit_index < 128; bit_index++)
        inject_single({8'(bit_index), 2'(bank)}, bit_index);
    flood_cache(flows);
    for (int i = 0; i < 512; i++)
      push_current({8'(i % 128), 2'(i / 128)});
    wait_source_empty();
    sec_expected += 512;
    expect_register(REG_SEC_COUNT, 32'(sec_expected), "SEC_COUNT after the update reads");

    // Every bit once more, left for the exporter
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      inject_single({8'(128 + bit_index / 4), 2'(bit_index % 4)}, bit_index);
      model_corrected[1][{8'(128 + bit_index / 4), 2'(bit_index % 4)}] = 1'b1;
    end
    sec_expected += 128;
    if (flips != 1)
      bench_fault("error injection ran into the second flip");

    // Third epoch long enough for one double error per syndrome and bank
    register_write(REG_EPOCH_LENGTH, 32'd36000);
    wait_flips(2);
    wait_exports(2);
    wait_core(64);
    check_counters(2);

    // Every even syndrome in every bank, each read by an update
    count = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int syndrome = 1; syndrome < 256; syndrome++)
        if ($countones(8'(syndrome)) % 2 == 0) begin
          flow = {8'(count % 127), 2'(bank)};
          double_pair(8'(syndrome), first, second);
          inject_double(flow, first, second);
          model_record[0][flow] ^= data_mask(first, second, 1'b1);
          model_poisoned[0][flow] = 1'b1;
          count++;
        end
    for (int i = 0; i < 64; i++)
      push_current({8'(200 + i / 4), 2'(i % 4)});
    for (int i = 0; i < count; i++)
      push_current({8'(i % 127), 2'(i / 127)});
    wait_source_empty();
    ded_expected          += 2 * count;
    ded_location_expected  = {1'b1, 31'd0};
    if (flips != 2)
      bench_fault("double errors ran into the third flip");

    wait_flips(3);
    wait_exports(3);
    wait_core(64);
    check_counters(3);
  endtask

  // ==========================================================================
  // Test: grace window and late records
  // ==========================================================================

  // Records stamped for the retired memory in every cycle around the end of grace
  task automatic send_around_grace(input logic retired, input int first, input int last);
    wait_until_cycle(last_flip_cycle + first - 1);
    for (int i = first; i <= last; i++)
      push_record(random_metadata({8'(i + 128), 2'(i % 4)}, retired), 1'b0);
    wait_source_empty();
  endtask

  task automatic send_stale(input logic memory, input int count);
    for (int i = 0; i < count; i++)
      push_record(random_metadata(10'(random_word()), memory), 1'b0);
    wait_source_empty();
  endtask

  task automatic test_grace();
    watchdog_ns = 15000.0;
    ready_mode  = READY_HIGH;
    start_tile(32'h0000_2201);

    // Before any flip, memory 1 takes nothing
    for (int i = 0; i < 200; i++)
      push_current(10'(random_word()));
    wait_source_empty();
    send_stale(1'b1, 40);

    // Traffic through the first flip, then records around the end of grace
    wait_until_cycle(epoch_start_cycle + active_length - 200);
    source_mode = SOURCE_SPREAD;
    wait_flips(1);
    source_mode = SOURCE_QUEUE;
    send_around_grace(1'b0, 4, 100);

    // Memory 0 closed and exporting
    wait_until_cycle(last_flip_cycle + 64 + 500);
    if (!export_active)
      bench_fault("first export not running");
    send_stale(1'b0, 30);
    wait_exports(1);

    // Memory 0 exported but not current yet
    wait_core(200);
    send_stale(1'b0, 30);
    for (int i = 0; i < 300; i++)
      push_current(10'(random_word()));
    wait_source_empty();

    // Second flip, with records stamped for memory 1 in every cycle around its grace end
    wait_until_cycle(epoch_start_cycle + active_length - 100);
    source_mode = SOURCE_SPREAD;
    wait_flips(2);
    source_mode = SOURCE_QUEUE;
    send_around_grace(1'b1, 20, 90);
    wait_exports(2);
    send_stale(1'b1, 30);
    for (int i = 0; i < 400; i++)
      push_current(10'(random_word()));
    wait_source_empty();

    // Memory 0 holds epoch 2 only, nothing written after its clear
    wait_until_cycle(epoch_start_cycle + active_length - 300);
    source_mode = SOURCE_SPREAD;
    wait_flips(3);
    source_mode = SOURCE_QUEUE;
    wait_exports(3);
    wait_core(64);
    check_counters(3);
  endtask

  // ==========================================================================
  // Test: export_enable changed during an export
  // ==========================================================================

  task automatic test_export_enable();
    longint flip_cycle;

    watchdog_ns = 19000.0;
    ready_mode  = READY_HIGH;
    source_mode = SOURCE_SPREAD;
    start_tile(32'h0000_2201);

    // Cleared in the middle of a sent export, while every flow of memory 1 is written
    wait_flips(1);
    source_mode = SOURCE_QUEUE;
    for (int f = 0; f < FLOWS; f++)
      push_current(10'(f));
    wait_until_cycle(last_flip_cycle + 64 + 500);
    if (!export_active)
      bench_fault("first export not running");
    register_write(REG_CONTROL, 32'h0000_2300);
    wait_exports(1);
    wait_source_empty();
    source_mode = SOURCE_SPREAD;

    // Set again while the next memory is cleared silently
    wait_flips(2);
    flip_cycle = last_flip_cycle;
    wait_until_cycle(flip_cycle + 64 + 40);
    register_write(REG_CONTROL, 32'h0000_2401);
    wait_until_cycle(flip_cycle + 1500);
    expect_register(REG_EXPORT_COUNT, 32'd2, "EXPORT_COUNT after the silent export");

    // Both memories exported again, the silently cleared one included
    wait_flips(4);
    wait_exports(3);
    source_mode = SOURCE_QUEUE;
    wait_core(64);
    check_counters(4);
  endtask

  // ==========================================================================
  // Test: saturating counts in a long epoch
  // ==========================================================================

  // The RTT sum of one flow saturates after 65,537 samples of 65,535
  task automatic test_saturation();
    logic [9:0]  flow;
    logic [31:0] status;

    watchdog_ns = 72000.0;
    ready_mode  = READY_RANDOM;
    ready_percent = 90;
    start_tile(32'h0000_5D01);
    register_write(REG_EPOCH_LENGTH, 32'd66000);
    register_write(REG_GRACE, MAXIMUM_GRACE);
    for (int i = 0; i < 200; i++)
      push_current(10'(random_word()));
    wait_source_empty();

    wait_flips(1);
    flow = 10'(random_word());
    for (int i = 0; i < 65600; i++)
      push_record(make_metadata(flow, 1'b0, 16'hFFFF, 8'(random_word()), 16'hFFFF, 13'd0), 1'b1);
    for (int i = 0; i < 64; i++)
      push_current(10'(random_word()));
    wait_source_empty();
    if (!record_saturated(model_record[1][flow]))
      bench_fault("RTT sum of the burst flow not saturated");

    // Longest epoch from the next flip on
    register_write(REG_EPOCH_LENGTH, 32'h00FF_FFFF);
    wait_flips(2);
    wait_until_cycle(last_flip_cycle + 100);
    register_read(REG_STATUS, status);
    if (status != 32'h0000_0005)
      error($sformatf("STATUS %08h in the grace window, expected 00000005", status));

    // Late records inside and after the longest grace window
    wait_until_cycle(last_flip_cycle + 2000);
    send_stale(1'b1, 40);
    wait_until_cycle(last_flip_cycle + MAXIMUM_GRACE + 40);
    send_stale(1'b1, 40);
    wait_exports(2);
    wait_core(64);
    check_counters(2);
    expect_register(REG_EPOCH_LENGTH, 32'h00FF_FFFF, "longest EPOCH_LENGTH");
  endtask

  // ==========================================================================
  // Test: directed cases from the reference model
  // ==========================================================================

  logic [64:0]  case_records [4096];
  logic [128:0] case_export [EXPORT_WORDS];

  task automatic run_case(input string name);
    string  records_file;
    string  export_file;
    int     handle;
    int     count;
    int     shown;

    records_file = {case_directory, "/", name, ".records.hex"};
    export_file  = {case_directory, "/", name, ".export.hex"};
    handle = $fopen(records_file, "r");
    if (handle == 0) begin
      error({"missing case file ", records_file});
      return;
    end
    $fclose(handle);
    handle = $fopen(export_file, "r");
    if (handle == 0) begin
      error({"missing case file ", export_file});
      return;
    end
    $fclose(handle);

    for (int i = 0; i < 4096; i++)
      case_records[i] = {1'b1, 64'd0};
    for (int i = 0; i < EXPORT_WORDS; i++)
      case_export[i] = {1'b1, 128'd0};
    $readmemh(records_file, case_records);
    $readmemh(export_file, case_export);
    if (case_export[EXPORT_WORDS - 1][128]) begin
      error({"short case file ", export_file});
      return;
    end

    pulse_core_reset(0);
    count = 0;
    while (count < 4096 && !case_records[count][64]) begin
      push_record(case_records[count][63:0], 1'b0);
      count++;
    end
    register_write(REG_CONTROL, 32'h0000_5A01);
    wait_sweep_end();
    wait_source_empty();
    if (flips != 0)
      error($sformatf("case %s did not fit in the first epoch", name));
    wait_flips(1);
    wait_exports(1);

    shown = 0;
    for (int i = 0; i < EXPORT_WORDS; i++)
      if (export_capture[i] != case_export[i][127:0]) begin
        if (shown < 4)
          error($sformatf("case %s word %0d is %032h, reference %032h", name, i, export_capture[i],
                          case_export[i][127:0]));
        shown++;
      end
    $display("case %s: %0d records, %0d export words differ from the reference", name, count, shown);
  endtask

  task automatic test_cases();
    watchdog_ns = 24000.0;
    ready_mode  = READY_HIGH;
    release_resets();
    run_case("burst_one_flow");
    run_case("alternate_one_bank");
    run_case("random_flows");
    run_case("all_flows");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Each test sets its own limit at time zero
  task automatic watchdog();
    #1;
    #(watchdog_ns);
    error($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    if (!$value$plusargs("case_dir=%s", case_directory))
      case_directory = "tests/cases";

    random_state         = 32'h9E37_79B9 ^ 32'(seed * 7919);
    bus_random_state     = 32'h85EB_CA6B ^ 32'(seed * 104729);
    source_mode          = SOURCE_QUEUE;
    source_valid_percent = 100;
    ready_mode           = READY_LOW;
    ready_percent        = 100;
    bus_traffic          = 1'b1;
    bus_valid_percent    = 50;
    core_state           = CORE_RESET;
    csr_abandon          = 1'b0;
    watchdog_ns          = 30000.0;
    reset_scoreboard();
    choose_spread_order();

    fork
      run_core_clock(0.2);
      run_fabric_clock(random_range(1, 999) * 0.001);
      run_reg_clock(random_range(1, 4999) * 0.001);
      core_domain();
      fabric_domain();
      reg_domain();
      watchdog();
    join_none

    case (test_name)
      "workload":      test_workload();
      "bursts":        test_bursts();
      "resets":        test_resets();
      "reset_minimum": test_reset_minimum();
      "reset_csr":     test_reset_csr();
      "stall_flips":   test_stall_flips();
      "ecc":           test_ecc();
      "ecc_sweep":     test_ecc_sweep();
      "grace":         test_grace();
      "export_enable": test_export_enable();
      "saturation":    test_saturation();
      "cases":         test_cases();
      default:         error({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
