package kochia_spl_tb_pkg;

  // SIZES
  localparam int CORES = 8;
  localparam int SLOTS = 16;
  localparam int WORDS = 2048;
  localparam int SLOT_WORDS = 16;
  localparam int WINDOW_WORDS = 256;

  // CONTROL PAGE
  localparam logic [11:0] EVENT_POP = 12'h800;
  localparam logic [11:0] EVENT_PEEK = 12'h801;
  localparam logic [11:0] SLOT_RELEASE = 12'h802;
  localparam logic [11:0] PULL = 12'h803;
  localparam logic [11:0] CORE_STATUS = 12'h804;

  // AHB REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_CORE_ENABLE = 12'h008;
  localparam logic [11:0] REG_PB_BASE_LO = 12'h00C;
  localparam logic [11:0] REG_PB_BASE_HI = 12'h010;
  localparam logic [11:0] REG_PB_SIZE = 12'h014;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h018;
  localparam logic [11:0] REG_BIST_STATUS = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_HEADER_COUNT = 12'h024;
  localparam logic [11:0] REG_PULL_COUNT = 12'h028;
  localparam logic [11:0] REG_REFUSED_COUNT = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4B53_0100;

  // CORE STATUS BITS
  localparam int REFUSED_CREDITS = 11;
  localparam int REFUSED_SOURCE = 12;
  localparam int REFUSED_DESTINATION = 13;
  localparam int REFUSED_CONFIGURATION = 14;
  localparam int BAD_RELEASE = 15;

  // AXI RESPONSES
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // LOAD LATENCY
  // Cycles from the edge that takes a load to the edge that samples its response
  localparam int LOAD_LATENCY = 4;
  localparam int LOAD_RETURN_LIMIT = 68;

  // A store leaves the head of its port within a full-queue drain and one enqueue turn of every core
  localparam int STORE_LEAVE = 15;

  // LOAD CHECKS
  typedef enum int {
    CHECK_NONE,
    CHECK_SHADOW,
    CHECK_VALUE
  } check_t;

  typedef struct {
    int unsigned id;
    bit write;
    logic [11:0] address;
    logic [63:0] data;
    check_t check;
    bit no_conflict;
  } request_t;

  typedef struct {
    int unsigned id;
    logic [11:0] address;
    check_t check;
    logic [63:0] expected;
    bit known;
    bit no_conflict;
    longint offer_cycle;
    longint accept_cycle;
    longint head_floor;
  } load_t;

  typedef struct {
    logic [31:0] handle;
    logic [15:0] length;
    int beats;
    logic [31:0] keep [4];
    int gap;
    int pause_after;
    int seq;
    int core;
    bit accepted;
    bit delivered;
    longint first_cycle;
  } header_t;

  typedef enum int {
    PULL_EXPECTED,
    PULL_ISSUED,
    PULL_DONE
  } pull_state_t;

  typedef struct {
    int unsigned serial;
    int core;
    logic [31:0] handle;
    int offset;
    int beats;
    int dest;
    logic [7:0] tag;
    logic [39:0] address;
    pull_state_t state;
    bit taken;
    int arid;
    logic [1:0] worst;
  } pull_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    int unsigned id;
    bit first_after_reset;
  } ahb_request_t;

  typedef struct {
    logic [31:0] data;
    bit error;
    bit two_cycle_error;
    bit aborted;
    bit done;
    longint address_edge;
    int wait_cycles;
    realtime data_time;
  } ahb_result_t;

  // RUN STATE
  event clk_tick;
  event hclk_tick;
  logic [7:0] port_event;
  logic [7:0] port_ready;
  realtime event_change_time [CORES];  // edge that last changed each bit of core_event
  real clock_period_ns;
  logic port_hresetn;
  bit rst_n_drive;
  int refused_total;
  int unsigned random_state;
  int headers_at_reset;
  int pulls_at_reset;
  int refused_at_reset;
  int errors;
  int checks;
  longint cycle;
  longint hcycle;
  int epoch;

  // CORE REQUESTS AND RESULTS
  request_t requests [CORES][$];
  logic [63:0] results [int unsigned];
  int unsigned next_id;
  int outstanding_loads [CORES];
  int load_wait_limit;
  int max_load_wait;
  int max_load_return;
  int max_exact_latency;
  int port_stall_streak [CORES];
  bit presenting [CORES];
  longint last_accept [CORES];

  // SHADOW SCRATCHPAD
  logic [63:0] shadow [WORDS];
  bit shadow_known [WORDS];

  // HEADERS
  header_t header_queue [$];
  header_t headers [logic [31:0]];
  int headers_accepted;
  int headers_delivered;
  int header_sequence;
  bit header_release;
  bit header_paused;
  bit header_active;
  int header_beats_accepted;
  longint first_beat_cycles [$];
  realtime first_beat_times [$];

  // SLOTS HELD BY EACH CORE IN THE SOFTWARE VIEW
  bit held [CORES][SLOTS];

  // PULLS
  pull_t pulls [$];
  int unsigned pull_serial;
  int pulls_issued;
  int pulls_completed;

  // CONFIGURATION AS PROGRAMMED
  logic [39:0] pb_base;
  logic [16:0] pb_size;

  // AXI SUBORDINATE PLAN
  int r_order;
  int r_latency;
  int r_gap_percent;
  int ar_ready_percent;
  bit ar_block;
  bit r_hold_all;
  bit hold_range;
  logic [39:0] hold_low;
  logic [39:0] hold_high;
  logic [1:0] rresp_plan [logic [39:0]];
  int bursts_outstanding;

  // AHB REQUESTS AND RESULTS
  ahb_request_t ahb_requests [$];
  ahb_result_t ahb_results [int unsigned];
  bit hreset_request;
  longint hreset_release_edge;
  int unsigned hreset_access;  // access whose data phase hresetn falls in, 0 for none
  int hreset_data_cycle;       // cycle of that data phase, from 1
  real hreset_delay_ns;        // after the edge that opens the cycle

  // CORE SOFTWARE
  typedef enum int {
    SOFTWARE_OFF,
    SOFTWARE_HANDLER,
    SOFTWARE_POLL,
    SOFTWARE_HEAVY
  } software_t;

  software_t software [CORES];
  int header_loads;
  int header_stores;
  int pull_every;
  int pull_beats;
  int headers_handled [CORES];

  // Every variable is set at time zero, since a netlist simulation may start them random
  function automatic void clear_state();
    rst_n_drive = 1'b1;
    hreset_request = 1'b1;
    refused_total = 0;
    random_state = 32'h9E37_79B9;
    headers_at_reset = 0;
    pulls_at_reset = 0;
    refused_at_reset = 0;
    errors = 0;
    checks = 0;
    cycle = 0;
    hcycle = 0;
    epoch = 0;
    next_id = 1;
    load_wait_limit = 160;
    max_load_wait = 0;
    max_load_return = 0;
    max_exact_latency = 0;
    headers_accepted = 0;
    headers_delivered = 0;
    header_sequence = 0;
    header_release = 1'b0;
    header_paused = 1'b0;
    header_active = 1'b0;
    header_beats_accepted = 0;
    pull_serial = 0;
    pulls_issued = 0;
    pulls_completed = 0;
    pb_base = '0;
    pb_size = '0;
    r_order = 0;
    r_latency = 12;
    r_gap_percent = 0;
    ar_ready_percent = 100;
    ar_block = 1'b0;
    r_hold_all = 1'b0;
    hold_range = 1'b0;
    hold_low = '0;
    hold_high = '0;
    bursts_outstanding = 0;
    hreset_release_edge = 0;
    hreset_access = 0;
    hreset_data_cycle = 1;
    hreset_delay_ns = 0.0;
    header_loads = 6;
    header_stores = 2;
    pull_every = 2;
    pull_beats = 1;
    for (int core = 0; core < CORES; core++) begin
      event_change_time[core] = 0;
      outstanding_loads[core] = 0;
      port_stall_streak[core] = 0;
      presenting[core] = 1'b0;
      last_accept[core] = 0;
      software[core] = SOFTWARE_OFF;
      headers_handled[core] = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        held[core][slot] = 1'b0;
    end
    for (int word = 0; word < WORDS; word++) begin
      shadow[word] = '0;
      shadow_known[word] = 1'b0;
    end
  endfunction

  // The bench keeps its own generator, so a seed gives the same run on every simulator
  function automatic int random_below(input int limit);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return int'({8'd0, random_state[31:8]} % 32'(limit));
  endfunction

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime / 1ns, cycle, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // DATA PATTERNS
  function automatic logic [63:0] header_word(input logic [31:0] handle, input int word);
    logic [31:0] mixed;
    mixed = handle * 32'h9E37_79B1 + 32'(word) * 32'h0101_0101;
    return {mixed, handle[15:0] ^ 16'hC0DE, 8'(word), 8'h48};
  endfunction

  function automatic logic [63:0] payload_word(input logic [39:0] address);
    return {address[31:0] ^ 32'hA5C3_0F1E, address[39:24] ^ 16'h5AA5, address[15:8], address[7:0] ^ 8'h3C};
  endfunction

  function automatic logic [63:0] store_word(input int core, input int count);
    return {8'hC0 + 8'(core), 24'(count), 32'(count) * 32'h6789_ABCD + 32'(core)};
  endfunction

  function automatic logic [15:0] header_length(input logic [31:0] handle);
    return 16'd64 + 16'(handle % 1437);
  endfunction

  // DESCRIPTORS AND COMMANDS
  function automatic logic [63:0] header_descriptor(input logic [31:0] handle, input logic [15:0] length,
                                                   input int slot, input int seq);
    return {2'b01, 2'b00, 8'(seq), 4'(slot), length, handle};
  endfunction

  function automatic logic [63:0] completion_descriptor(input logic [7:0] tag, input logic [1:0] response,
                                                       input int dest);
    return {2'b10, 46'd0, 6'(dest), response, tag};
  endfunction

  function automatic logic [63:0] pull_command(input logic [31:0] handle, input int offset, input int beats,
                                               input int dest, input logic [7:0] tag);
    return {5'd0, tag, 6'(dest), 2'(beats - 1), 11'(offset), handle};
  endfunction

  function automatic logic [39:0] pull_address(input logic [31:0] handle, input int offset);
    logic [63:0] product;
    product = 64'(handle) * 64'(pb_size) + 64'(pb_base) + 64'(offset) * 64'd32;
    return product[39:0];
  endfunction

  function automatic logic [1:0] worse_response(input logic [1:0] a, input logic [1:0] b);
    if (a == DECERR || b == DECERR)
      return DECERR;
    if (a == SLVERR || b == SLVERR)
      return SLVERR;
    return OKAY;
  endfunction

  function automatic logic [1:0] planned_response(input logic [39:0] beat_address);
    if (rresp_plan.exists(beat_address))
      return rresp_plan[beat_address];
    return OKAY;
  endfunction

  function automatic logic [1:0] expected_worst(input logic [39:0] address, input int beats);
    logic [1:0] worst;
    worst = OKAY;
    for (int beat = 0; beat < beats; beat++)
      worst = worse_response(worst, planned_response(address + 40'(32 * beat)));
    return worst;
  endfunction

  function automatic int word_of(input int core, input int slot, input int word);
    return WINDOW_WORDS * core + SLOT_WORDS * slot + word;
  endfunction

  // SHADOW SCRATCHPAD
  function automatic void shadow_write(input int address, input logic [63:0] value);
    shadow[address] = value;
    shadow_known[address] = 1'b1;
  endfunction

  function automatic void shadow_forget_all();
    for (int word = 0; word < WORDS; word++)
      shadow_known[word] = 1'b0;
  endfunction

  function automatic void shadow_fill(input logic [63:0] value);
    for (int word = 0; word < WORDS; word++)
      shadow_write(word, value);
  endfunction

  // Header words enter the shadow when the descriptor is popped, since the slot is only known then
  function automatic void shadow_header(input int core, input int slot, input logic [31:0] handle);
    header_t header;
    header = headers[handle];
    for (int beat = 0; beat < header.beats; beat++)
      for (int lane = 0; lane < 4; lane++)
        if (header.keep[beat][8 * lane +: 8] != 8'h00)
          shadow_write(word_of(core, slot, 4 * beat + lane), header_word(handle, 4 * beat + lane));
  endfunction

  function automatic void shadow_payload(input pull_t pull);
    for (int beat = 0; beat < pull.beats; beat++)
      for (int lane = 0; lane < 4; lane++)
        shadow_write(WINDOW_WORDS * pull.core + 4 * (pull.dest + beat) + lane,
                     payload_word(pull.address + 40'(32 * beat + 8 * lane)));
  endfunction

  // CORE REQUEST QUEUES
  function automatic int unsigned push_request(input int core, input bit write, input logic [11:0] address,
                                               input logic [63:0] data, input check_t check_kind,
                                               input bit no_conflict);
    request_t request;
    request.id = next_id;
    request.write = write;
    request.address = address;
    request.data = data;
    request.check = check_kind;
    request.no_conflict = no_conflict;
    next_id++;
    requests[core].push_back(request);
    return request.id;
  endfunction

  function automatic int unsigned store(input int core, input logic [11:0] address, input logic [63:0] data);
    return push_request(core, 1'b1, address, data, CHECK_NONE, 1'b0);
  endfunction

  function automatic int unsigned load_shadow(input int core, input logic [11:0] address);
    return push_request(core, 1'b0, address, 64'd0, CHECK_SHADOW, 1'b0);
  endfunction

  function automatic int unsigned load_expect(input int core, input logic [11:0] address, input logic [63:0] value);
    return push_request(core, 1'b0, address, value, CHECK_VALUE, 1'b0);
  endfunction

  function automatic int unsigned load_plain(input int core, input logic [11:0] address);
    return push_request(core, 1'b0, address, 64'd0, CHECK_NONE, 1'b0);
  endfunction

  // PULL RECORDS
  function automatic void expect_pull(input int core, input logic [31:0] handle, input int offset, input int beats,
                                      input int dest, input logic [7:0] tag);
    pull_t pull;
    pull_serial++;
    pull.serial = pull_serial;
    pull.core = core;
    pull.handle = handle;
    pull.offset = offset;
    pull.beats = beats;
    pull.dest = dest;
    pull.tag = tag;
    pull.address = pull_address(handle, offset);
    pull.state = PULL_EXPECTED;
    pull.taken = 1'b0;
    pull.arid = -1;
    pull.worst = OKAY;
    pulls.push_back(pull);
  endfunction

  function automatic int find_completion(input int core, input logic [7:0] tag);
    foreach (pulls[index])
      if (pulls[index].core == core && pulls[index].tag == tag)
        return index;
    return -1;
  endfunction

  function automatic int find_serial(input int unsigned serial);
    foreach (pulls[index])
      if (pulls[index].serial == serial)
        return index;
    return -1;
  endfunction

  // The port took a pull command: its record is the oldest of that core and tag not yet taken
  function automatic void pull_taken(input int core, input logic [63:0] command);
    foreach (pulls[index])
      if (pulls[index].core == core && pulls[index].tag == command[58:51] && !pulls[index].taken) begin
        pulls[index].taken = 1'b1;
        return;
      end
  endfunction

  // HEADER RECORDS
  function automatic void queue_header(input logic [31:0] handle, input int beats, input int gap,
                                       input int pause_after);
    header_t header;
    header.handle = handle;
    header.length = header_length(handle);
    header.beats = beats;
    for (int beat = 0; beat < 4; beat++)
      header.keep[beat] = 32'hFFFF_FFFF;
    header.gap = gap;
    header.pause_after = pause_after;
    header.seq = -1;
    header.core = -1;
    header.accepted = 1'b0;
    header.delivered = 1'b0;
    header.first_cycle = 0;
    header_queue.push_back(header);
  endfunction

  function automatic void queue_header_keep(input logic [31:0] handle, input int beats,
                                            input logic [31:0] keep [4]);
    header_t header;
    queue_header(handle, beats, 0, -1);
    header = header_queue.pop_back();
    header.keep = keep;
    header_queue.push_back(header);
  endfunction

  // Checks a popped header descriptor and returns its slot, or -1 when it is wrong
  function automatic int take_header_descriptor(input int core, input logic [63:0] descriptor);
    logic [31:0] handle;
    int slot;
    header_t header;
    handle = descriptor[31:0];
    slot = int'(descriptor[51:48]);
    if (!headers.exists(handle)) begin
      fail($sformatf("core %0d popped a header descriptor %h with an unknown handle", core, descriptor));
      return -1;
    end
    header = headers[handle];
    checks++;
    if (!header.accepted || header.delivered) begin
      fail($sformatf("core %0d popped handle %h that is not awaiting delivery", core, handle));
      return -1;
    end
    if (descriptor != header_descriptor(handle, header.length, slot, header.seq)) begin
      fail($sformatf("core %0d header descriptor %h, expected length %h seq %0d", core, descriptor,
                     header.length, header.seq % 256));
      return -1;
    end
    if (held[core][slot]) begin
      fail($sformatf("core %0d got handle %h in slot %0d that it still holds", core, handle, slot));
      return -1;
    end
    headers[handle].delivered = 1'b1;
    headers[handle].core = core;
    headers_delivered++;
    held[core][slot] = 1'b1;
    shadow_header(core, slot, handle);
    return slot;
  endfunction

  // Checks a popped completion descriptor and returns the pull's index, or -1 when it is wrong
  function automatic int take_completion_descriptor(input int core, input logic [63:0] descriptor);
    int index;
    pull_t pull;
    index = find_completion(core, descriptor[7:0]);
    checks++;
    if (index < 0) begin
      fail($sformatf("core %0d popped completion %h with no pull of that tag", core, descriptor));
      return -1;
    end
    pull = pulls[index];
    if (pull.state != PULL_DONE) begin
      fail($sformatf("core %0d completion %h posted before the last beat of its burst", core, descriptor));
      return -1;
    end
    if (descriptor != completion_descriptor(pull.tag, pull.worst, pull.dest)) begin
      fail($sformatf("core %0d completion %h, expected %h", core, descriptor,
                     completion_descriptor(pull.tag, pull.worst, pull.dest)));
      return -1;
    end
    shadow_payload(pull);
    pulls_completed++;
    return index;
  endfunction

endpackage
