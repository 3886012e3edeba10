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
  logic                  stored;
  logic [QUEUE_BITS-1:0] head_source;
  logic                  load_popped;
  logic                  load_kept;
  logic                  read_popped;
  logic                  read_kept;
  logic                  write_popped;
  logic                  write_kept;
  logic [3:0]            count_popped;
  logic [3:0]            count_kept;

  assign stored = count != 4'd0;
  assign space  = !count[3];
  assign busy   = head_valid || stored;

  // Outcomes with and without a pop
  // wake_pop arrives late, so both outcomes are formed first and the pop selects one. A push is
  // written at the write pointer even when it goes straight to the head, because that slot is
  // free whenever a push is allowed.
  assign head_source = stored ? storage[read_pointer] : push_queue;

  assign load_popped = stored || push;
  assign load_kept   = !head_valid && (stored || push);

  assign read_popped  = stored;
  assign read_kept    = !head_valid && stored;
  assign write_popped = push && stored;
  assign write_kept   = push && (head_valid || stored);

  assign count_popped = count + {3'b000, write_popped} - {3'b000, read_popped};
  assign count_kept   = count + {3'b000, write_kept} - {3'b000, read_kept};

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? load_popped : (head_valid || load_kept);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_queue <= '0;
    end else if (pop ? load_popped : load_kept) begin
      head_queue <= head_source;
    end
  end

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
      write_pointer <= write_pointer + {2'b00, pop ? write_popped : write_kept};
      read_pointer  <= read_pointer + {2'b00, pop ? read_popped : read_kept};
      count         <= pop ? count_popped : count_kept;
    end
  end

endmodule
