// ECP5 primitive models for the netlist
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
`timescale 1ps/1fs

// Yosys models the pad with T === 1'bz, which Verilator takes for a tristate on the top-level
// pins, so the netlist uses this plain pad instead.
module TRELLIS_IO #(parameter string DIR = "INPUT") (inout wire B, input logic I, input logic T, output logic O);
  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidir_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end
endmodule

module DP16KD #(
  parameter int DATA_WIDTH_A = 18, parameter int DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG", parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC", parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000", parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL", parameter string WRITEMODE_B = "NORMAL",
  parameter string CLKAMUX = "CLKA", parameter string CLKBMUX = "CLKB",
  parameter string GSR = "ENABLED", parameter string INIT_DATA = "STATIC", parameter int WID = 0,
  parameter logic [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // The array is kept as 1,024 words of 18 bits, in the order of the INITVAL words. A 9-bit word
  // is half of one, with the high half at the odd address. A 4-, 2- or 1-bit word sits in the low
  // eight bits of a 9-bit half, so bits 8 and 17 are reached only at widths 9, 18 and 36. This is
  // the packing that yosys assumes for the widths 1 2 4 9 18 when it builds INITVAL.
  logic [17:0] memory [0:1023];

  localparam logic [64*320-1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // load the array and clear both outputs, as configuration does
  initial begin
    for (int word = 0; word < 1024; word++) memory[word] = INITVAL[(word / 16) * 320 + (word % 16) * 20 +: 18];
    data_out_a = '0;
    data_out_b = '0;
  end

  // reject the modes that this model leaves out
  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") $fatal(1, "DP16KD: only REGMODE NOREG is modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000") $fatal(1, "DP16KD: only CSDECODE 0b000 is modelled");
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36) $fatal(1, "DP16KD: a 36-bit read needs the 36-bit write on port A");
  end

  // gather the pins
  logic [13:0] address_a, address_b;
  logic [17:0] data_in_a, data_in_b, data_out_a, data_out_b;

  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
                      DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
                      DIB2, DIB1, DIB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1,
          DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1,
          DOB0} = data_out_b;

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire enable_a = CEA && {CSA2, CSA1, CSA0} == 3'b000;
  wire enable_b = CEB && {CSB2, CSB1, CSB0} == 3'b000;
  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;

  // bit offset of a narrow word inside its 18-bit word
  function automatic int offset(input int width, input logic [13:0] address);
    case (width)
      9: return 9 * address[3];
      4: return 9 * address[3] + 4 * address[2];
      2: return 9 * address[3] + 4 * address[2] + 2 * address[1];
      1: return 9 * address[3] + 4 * address[2] + 2 * address[1] + address[0];
      default: return 0;
    endcase
  endfunction

  function automatic logic [17:0] width_mask(input int width);
    return width >= 18 ? 18'h3FFFF : 18'((1 << width) - 1);
  endfunction

  // A write at widths up to 9 puts the word in its place. At width 18, ADx1 and ADx0 are the byte
  // enables of bits 17 to 9 and 8 to 0.
  function automatic logic [17:0] merged(input int width, input logic [13:0] address, input logic [17:0] stored,
                                         input logic [17:0] data);
    logic [17:0] mask;
    if (width == 18) mask = {{9{address[1]}}, {9{address[0]}}};
    else mask = width_mask(width) << offset(width, address);
    return (stored & ~mask) | ((data << (width == 18 ? 0 : offset(width, address))) & mask);
  endfunction

  function automatic logic [17:0] narrow(input int width, input logic [13:0] address, input logic [17:0] stored);
    return (stored >> offset(width, address)) & width_mask(width);
  endfunction

  // port A, or the 36-bit write port whose byte enables are ADA3 to ADA0
  if (DATA_WIDTH_A == 36) begin : write_36
    always @(posedge clock_a) begin
      if (enable_a && WEA) begin
        memory[{address_a[13:5], 1'b0}] <= merged(18, {12'd0, address_a[1:0]}, memory[{address_a[13:5], 1'b0}], data_in_a);
        memory[{address_a[13:5], 1'b1}] <= merged(18, {12'd0, address_a[3:2]}, memory[{address_a[13:5], 1'b1}], data_in_b);
      end
    end
  end else begin : port_a
    always @(posedge clock_a or posedge async_reset_a) begin
      logic [17:0] stored, written;
      if (async_reset_a || RSTA) begin
        data_out_a <= '0;
      end else if (enable_a) begin
        stored = memory[address_a[13:4]];
        written = merged(DATA_WIDTH_A, address_a, stored, data_in_a);
        if (WEA) begin
          memory[address_a[13:4]] <= written;
          if (WRITEMODE_A == "WRITETHROUGH") data_out_a <= narrow(DATA_WIDTH_A, address_a, written);
          else if (WRITEMODE_A == "READBEFOREWRITE") data_out_a <= narrow(DATA_WIDTH_A, address_a, stored);
        end else begin
          data_out_a <= narrow(DATA_WIDTH_A, address_a, stored);
        end
      end
    end
  end

  // port B, or the 36-bit read port whose high half leaves on DOB
  if (DATA_WIDTH_B == 36) begin : read_36
    always @(posedge clock_b or posedge async_reset_b) begin
      if (async_reset_b || RSTB) begin
        data_out_a <= '0;
        data_out_b <= '0;
      end else if (enable_b) begin
        data_out_a <= memory[{address_b[13:5], 1'b0}];
        data_out_b <= memory[{address_b[13:5], 1'b1}];
      end
    end
  end else begin : port_b
    always @(posedge clock_b or posedge async_reset_b) begin
      logic [17:0] stored, written;
      if (async_reset_b || RSTB) begin
        data_out_b <= '0;
      end else if (enable_b) begin
        stored = memory[address_b[13:4]];
        written = merged(DATA_WIDTH_B, address_b, stored, data_in_b);
        if (WEB && DATA_WIDTH_A != 36) begin
          memory[address_b[13:4]] <= written;
          if (WRITEMODE_B == "WRITETHROUGH") data_out_b <= narrow(DATA_WIDTH_B, address_b, written);
          else if (WRITEMODE_B == "READBEFOREWRITE") data_out_b <= narrow(DATA_WIDTH_B, address_b, stored);
        end else begin
          data_out_b <= narrow(DATA_WIDTH_B, address_b, stored);
        end
      end
    end
  end

endmodule
