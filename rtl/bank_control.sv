// Access arbiter, store queue and read register of one scratchpad bank.
module bank_control #(
  parameter int STORE_DEPTH = 4,
  parameter int CORES = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,

  // HEADER AND PAYLOAD WORDS
  input  logic                    header_write,
  input  logic [7:0]              header_row,
  input  logic [63:0]             header_data,
  input  logic                    payload_write,
  input  logic [7:0]              payload_row,
  input  logic [63:0]             payload_data,
  output logic                    payload_allowed,  // this bank would take a payload word now
  input  logic                    payload_grant,    // every bank of the beat takes it

  // CORE REQUESTS
  input  logic [CORES-1:0]        load_request,
  input  logic [CORES-1:0]        store_request,
  input  logic [CORES-1:0]        core_wake,        // registered superset of the requests
  input  logic [CORES-1:0][7:0]   request_row,
  input  logic [CORES-1:0][63:0]  request_data,
  output logic [CORES-1:0]        load_grant,
  output logic [CORES-1:0]        store_grant,

  // MEMORY
  output logic                    memory_enable,
  output logic                    memory_write,
  output logic [7:0]              memory_row,
  output logic [63:0]             memory_write_data,
  input  logic [63:0]             memory_read_data,

  output logic [63:0]             read_data,
  output logic                    bank_quiet
);

  logic                   bank_clock;
  logic                   read_clock;
  logic                   bank_active;
  logic                   queue_full;
  logic                   queue_empty;
  logic                   load_waiting;
  logic                   load_first;
  logic                   payload_served;
  logic                   other_free;
  logic                   drain_served;
  logic                   load_served;
  logic                   enqueue;
  logic                   payload_flag;  // last grant of note went to payload
  logic                   load_turn;     // a full-queue drain passed a waiting load
  logic                   load_pending;  // load read at the last edge
  logic [7:0]             load_row;
  logic [7:0]             pending_row;
  logic [7:0]             enqueue_row;
  logic [63:0]            enqueue_data;
  logic [7:0]             drain_row;
  logic [63:0]            drain_data;
  logic [7:0]             write_row;
  logic                   forward_hit;
  logic [63:0]            forward_data;
  logic [CORES-1:0]       load_choice;
  logic [CORES-1:0]       store_choice;

  // BANK CLOCK
  // Enabled from registered state of the cores, header ingress and this bank.
  assign bank_active = header_write | payload_write | (|core_wake) | ~queue_empty | load_pending | load_turn;

  clock_gate u_bank_gate (
    .clk_in    (clk),
    .enable    (bank_active),
    .force_on  (reset),
    .test_mode (test_mode),
    .clk_out   (bank_clock)
  );

  // ACCESS ORDER
  // Header word, payload word, full-queue drain, load, drain. The payload flag
  // and the load turn keep payload and full-queue drains from starving loads.
  assign load_waiting = |load_request;
  assign load_first = load_turn & load_waiting;
  assign payload_allowed = ~header_write & ~load_first & ~(payload_flag & (load_waiting | queue_full));
  assign payload_served = payload_write & payload_grant;

  // A bank that would take the beat stays idle when another bank of the beat
  // refuses it. Serving its own loads and drains instead lets two banks take
  // turns refusing the beat forever.
  assign other_free = ~header_write & ~(payload_write & payload_allowed);
  assign drain_served = other_free & ~queue_empty & (queue_full ? ~load_first : ~load_waiting);
  assign load_served = other_free & load_waiting & (~queue_full | load_turn);

  always_ff @(posedge bank_clock) begin
    if (reset) begin
      payload_flag <= 1'b0;
    end else if (payload_served) begin
      payload_flag <= 1'b1;
    end else if (load_served | drain_served) begin
      payload_flag <= 1'b0;
    end
  end

  always_ff @(posedge bank_clock) begin
    if (reset) begin
      load_turn <= 1'b0;
    end else if (drain_served & queue_full) begin
      load_turn <= 1'b1;
    end else if (load_served | ~load_waiting) begin
      load_turn <= 1'b0;
    end
  end

  // LOAD CHOICE
  round_robin_arbiter #(
    .WIDTH (CORES)
  ) u_load_arbiter (
    .clk     (bank_clock),
    .reset   (reset),
    .request (load_request),
    .advance (load_served),
    .grant   (load_choice)
  );

  assign load_grant = load_served ? load_choice : '0;

  always_comb begin
    load_row = '0;
    for (int c = 0; c < CORES; c++) begin
      load_row = load_row | (request_row[c] & {8{load_choice[c]}});
    end
  end

  // STORE ENQUEUE
  // One store a cycle, into a free entry only.
  round_robin_arbiter #(
    .WIDTH (CORES)
  ) u_store_arbiter (
    .clk     (bank_clock),
    .reset   (reset),
    .request (store_request),
    .advance (enqueue),
    .grant   (store_choice)
  );

  assign enqueue = ~queue_full & (|store_request);
  assign store_grant = queue_full ? '0 : store_choice;

  always_comb begin
    enqueue_row = '0;
    enqueue_data = '0;
    for (int c = 0; c < CORES; c++) begin
      enqueue_row = enqueue_row | (request_row[c] & {8{store_choice[c]}});
      enqueue_data = enqueue_data | (request_data[c] & {64{store_choice[c]}});
    end
  end

  store_queue #(
    .DEPTH (STORE_DEPTH)
  ) u_store_queue (
    .clk           (bank_clock),
    .reset         (reset),
    .test_mode     (test_mode),
    .enqueue       (enqueue),
    .enqueue_row   (enqueue_row),
    .enqueue_data  (enqueue_data),
    .drain         (drain_served),
    .drain_row     (drain_row),
    .drain_data    (drain_data),
    .header_write  (header_write),
    .header_row    (header_row),
    .payload_write (payload_served),
    .payload_row   (payload_row),
    .lookup_row    (pending_row),
    .forward_hit   (forward_hit),
    .forward_data  (forward_data),
    .full          (queue_full),
    .empty         (queue_empty)
  );

  // MEMORY PINS
  assign memory_enable = header_write | payload_served | drain_served | load_served;
  assign memory_write = header_write | payload_served | drain_served;
  assign write_row = header_write ? header_row : (payload_served ? payload_row : drain_row);
  assign memory_row = memory_write ? write_row : load_row;
  assign memory_write_data = header_write ? header_data : (payload_served ? payload_data : drain_data);

  // READ REGISTER
  // The queue is searched in the cycle after the load, while the macro reads.
  always_ff @(posedge bank_clock) begin
    if (reset) begin
      load_pending <= 1'b0;
      pending_row <= '0;
    end else begin
      load_pending <= load_served;
      pending_row <= load_row;
    end
  end

  clock_gate u_read_gate (
    .clk_in    (bank_clock),
    .enable    (load_pending),
    .force_on  (reset),
    .test_mode (test_mode),
    .clk_out   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      read_data <= '0;
    end else begin
      read_data <= forward_hit ? forward_data : memory_read_data;
    end
  end

  assign bank_quiet = queue_empty & ~load_pending;

endmodule
