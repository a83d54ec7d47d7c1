// Packet CRC step

module clic_crc16 (
  input  logic [15:0] crc_in,
  input  logic [31:0] word,
  output logic [15:0] crc_out
);

  // Shift the word in most significant bit first, which equals four bytes
  // taken most significant byte first without reflection.
  always_comb begin
    logic [15:0] crc;
    crc = crc_in;
    for (int i = 31; i >= 0; i--) begin
      if (crc[15] ^ word[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end
      else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    crc_out = crc;
  end

endmodule
