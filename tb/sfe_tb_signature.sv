// ============================================================================
// sfe_tb_signature.sv : CRC-32 of the output ports, every cycle
// ============================================================================

module sfe_tb_signature #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] sample,
  output logic [31:0]      crc
);

  // Reflected CRC-32, least significant sample bit first, no final inversion
  function automatic logic [31:0] crc_next(logic [31:0] state, logic [WIDTH-1:0] bits);
    logic [31:0] result;
    result = state;
    for (int i = 0; i < WIDTH; i++) begin
      if (result[0] ^ bits[i]) begin
        result = (result >> 1) ^ 32'hEDB8_8320;
      end else begin
        result = result >> 1;
      end
    end
    return result;
  endfunction

  always @(posedge clk) begin
    if (enable) begin
      crc <= crc_next(crc, sample);
    end else begin
      crc <= 32'hFFFF_FFFF;
    end
  end

endmodule
