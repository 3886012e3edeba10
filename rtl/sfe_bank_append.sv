// ============================================================================
// sfe_bank_append.sv : park append sequencer
// ============================================================================

module sfe_bank_append
  import sfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Park queue
  input  logic                  candidate,
  output logic                  start,
  output logic                  done,

  // Entry and bucket of the park
  input  logic [ENTRY_BITS-1:0] first_free,
  input  logic                  bucket_valid,
  input  logic [ENTRY_BITS-1:0] bucket_tail,

  // Writes
  input  logic                  link_free,
  output logic                  write,
  output logic [ENTRY_BITS-1:0] write_entry,
  output logic                  link,
  output logic [ENTRY_BITS-1:0] link_address,
  output logic [ENTRY_BITS-1:0] link_entry,

  // Bucket table
  output logic                  set_first,
  output logic                  set_tail,
  output logic [ENTRY_BITS-1:0] table_entry,

  output logic                  busy
);

  typedef enum logic [1:0] {
    APPEND_IDLE,
    APPEND_WRITE,
    APPEND_LINK
  } phase_t;

  phase_t                phase;
  logic [ENTRY_BITS-1:0] new_entry;
  logic [ENTRY_BITS-1:0] old_tail;
  logic                  linking;

  // Write cycle
  // The waiter words and the tag go to the lowest free entry. An empty bucket is complete
  // here, and a filled one needs the old tail's next pointer in a later cycle.
  assign write       = phase == APPEND_WRITE;
  assign write_entry = first_free;

  // Link cycle
  // Waits while the walk's unlink owns the link write port.
  assign link         = phase == APPEND_LINK;
  assign linking      = link && link_free;
  assign link_address = old_tail;
  assign link_entry   = new_entry;

  assign set_first   = write && !bucket_valid;
  assign set_tail    = linking;
  assign table_entry = write ? first_free : new_entry;

  assign done  = set_first || linking;
  assign start = candidate && (phase == APPEND_IDLE || linking);
  assign busy  = phase != APPEND_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= APPEND_IDLE;
    end else begin
      case (phase)
        APPEND_IDLE: begin
          if (start) begin
            phase <= APPEND_WRITE;
          end
        end
        APPEND_WRITE: begin
          if (bucket_valid) begin
            phase <= APPEND_LINK;
          end else begin
            phase <= APPEND_IDLE;
          end
        end
        APPEND_LINK: begin
          if (start) begin
            phase <= APPEND_WRITE;
          end else if (linking) begin
            phase <= APPEND_IDLE;
          end
        end
        default: begin
          phase <= APPEND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      new_entry <= first_free;
      old_tail  <= bucket_tail;
    end
  end

endmodule
