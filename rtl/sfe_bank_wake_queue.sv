// ============================================================================
// sfe_bank_wake_queue.sv : wake queue behind the head register
// ============================================================================

module sfe_bank_wake_queue
  import sfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [QUEUE_BITS-1:0] push_queue,
  output logic                  space,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [QUEUE_BITS-1:0] head_queue,

  output logic                  busy
);

  localparam int DEPTH = 8;

  logic [QUEUE_BITS-1:0] storage [DEPTH];
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;
  logic                  load_held;
  logic [2:0]            read_index;
  logic                  stored;
  logic [QUEUE_BITS-1:0] head_source;
  logic                  load_popped;
  logic                  load_kept;
  logic                  valid_popped;
  logic                  valid_kept;
  logic [QUEUE_BITS-1:0] queue_popped;
  logic [QUEUE_BITS-1:0] queue_kept;

  // Queue state
  // A head load is taken off the read pointer and the count one cycle late, through
  // load_held, so that wake_pop steers only the head register and that one flop.
  assign read_index = read_pointer + {2'b00, load_held};
  assign stored     = count != 4'd0 && !(count == 4'd1 && load_held);
  assign space      = !count[3] || load_held;
  assign busy       = head_valid || stored;

  // Outcomes with and without a pop
  // Every push is written at the write pointer, and a push that goes straight to the head is
  // passed over by the read pointer in the same cycle.
  assign head_source = stored ? storage[read_index] : push_queue;

  assign load_popped = stored || push;
  assign load_kept   = !head_valid && (stored || push);

  assign valid_popped = load_popped;
  assign valid_kept   = head_valid || load_kept;
  assign queue_popped = load_popped ? head_source : head_queue;
  assign queue_kept   = load_kept ? head_source : head_queue;

  // Head register
  sfe_bank_wake_head u_head (
    .clk          (clk),
    .rst_n        (rst_n),
    .pop          (pop),
    .valid_popped (valid_popped),
    .valid_kept   (valid_kept),
    .load_popped  (load_popped),
    .load_kept    (load_kept),
    .queue_popped (queue_popped),
    .queue_kept   (queue_kept),
    .head_valid   (head_valid),
    .load_held    (load_held),
    .head_queue   (head_queue)
  );

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_queue;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + {2'b00, push};
      read_pointer  <= read_index;
      count         <= count - {3'b000, load_held} + {3'b000, push};
    end
  end

endmodule
