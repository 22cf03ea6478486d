// Ethernet CRC-32
package mac_crc_pkg;

  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;

  // advance the reflected CRC by one byte, first bit in bit 0
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      next = (next >> 1) ^ (CRC_POLYNOMIAL & {32{next[0]}});
    return next;
  endfunction

endpackage
