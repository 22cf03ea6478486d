// MDIO management slave of four PHYs
`timescale 1ps/1fs
module mdio_phy_model #(
  parameter int SIDE = 0,
  parameter logic [19:0] ADDRESSES = {5'd30, 5'd17, 5'd6, 5'd1},
  // the PHY changes MDIO this long after MDC rises, at most 300 ns by clause 22
  parameter int RESPONSE_DELAY = 300000
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic master_driving
);

  // A frame is taken as a run of 64 MDC rising edges. The master must keep MDC low between frames,
  // so a rising edge more than this long after the last falling edge begins a frame.
  localparam realtime FRAME_GAP = 600000;
  localparam realtime SETUP = 10000;
  localparam realtime HOLD = 10000;

  logic [15:0] registers [4][32];
  logic drive = 1'b0, drive_value = 1'b1;
  assign mdio = drive ? drive_value : 1'bz;

  initial
    for (int index = 0; index < 4; index++)
      for (int register = 0; register < 32; register++)
        registers[index][register] = initial_value(ADDRESSES[5*index +: 5], 5'(register));

  // contents at power-up, different for every side, PHY and register
  function automatic logic [15:0] initial_value(input logic [4:0] address, input logic [4:0] register);
    return {1'(SIDE), address, register, address ^ register};
  endfunction

  // which of the four PHYs answers an address, -1 for none
  function automatic int slot_of(input logic [4:0] address);
    for (int index = 0; index < 4; index++)
      if (ADDRESSES[5*index +: 5] == address) return index;
    return -1;
  endfunction

  int violations = 0;
  int frames = 0;

  function automatic void violation(input string message);
    violations++;
    if (violations <= 20) $display("[%0t] mdio_phy_model %0d: %s", $time, SIDE, message);
  endfunction

  // the last complete frame as seen on the line
  bit last_read = 1'b0, last_answered = 1'b0;
  logic [4:0] last_phy = '0, last_register = '0;
  logic [15:0] last_data = '0;

  // MDC phases inside frames, and the lead of the first bit before the first rising edge
  realtime high_min = 1.0e12, high_max = 0, low_min = 1.0e12, low_max = 0, lead_min = 1.0e12, lead_max = 0;
  realtime last_rise = -1.0e12, last_fall = -1.0e12, last_change = -1.0e12, drive_start = -1.0e12;
  bit master_bit = 1'b0;

  // frame being received
  int bit_index = 0;
  bit in_frame = 1'b0, reading = 1'b0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] frame_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  int slot = -1;
  logic [15:0] answer;

  always @(posedge master_driving) if (!in_frame) drive_start = $realtime;

  // both ends never drive, and the master changes MDIO only at a falling edge of MDC
  always @(mdio or master_driving or drive) begin
    if (master_driving && drive) violation("both the master and the PHY drive MDIO");
  end

  // A change at a falling edge may come before or after the MDC event of that time step, so the
  // edges check the last change instead.
  always @(mdio) begin
    if (master_bit && $realtime - last_rise < HOLD)
      violation($sformatf("MDIO held %0.1f ns after MDC rose", ($realtime - last_rise) / 1000.0));
    last_change = $realtime;
  end

  always @(negedge mdc) begin
    if (master_bit && master_driving && last_change > last_rise && last_change < $realtime - 1000)
      violation($sformatf("master changed MDIO %0.1f ns after MDC rose", (last_change - last_rise) / 1000.0));
    if (in_frame || bit_index == 64) begin
      high_min = $realtime - last_rise < high_min ? $realtime - last_rise : high_min;
      high_max = $realtime - last_rise > high_max ? $realtime - last_rise : high_max;
    end
    last_fall = $realtime;
    bit_index = bit_index == 64 ? 0 : bit_index;
  end

  always @(posedge mdc) begin
    // begin a frame after an idle MDC, and flag one that stopped short
    if ($realtime - last_fall > FRAME_GAP) begin
      if (in_frame) violation($sformatf("frame cut after %0d bits", bit_index));
      in_frame = 1'b1;
      bit_index = 0;
      reading = 1'b0;
      slot = -1;
      lead_min = $realtime - drive_start < lead_min ? $realtime - drive_start : lead_min;
      lead_max = $realtime - drive_start > lead_max ? $realtime - drive_start : lead_max;
    end else if (!in_frame) begin
      violation("MDC rose again after the 64th bit of a frame");
    end else begin
      low_min = $realtime - last_fall < low_min ? $realtime - last_fall : low_min;
      low_max = $realtime - last_fall > low_max ? $realtime - last_fall : low_max;
    end
    last_rise = $realtime;

    if (in_frame) begin
      take_bit();
      bit_index++;
      if (bit_index == 64) end_frame();
    end
  end

  // one bit at its rising edge, checked against clause 22
  task automatic take_bit();
    logic value = mdio;
    frame_bits[63 - bit_index] = value;
    master_bit = !reading || bit_index < 46;
    if (master_bit) begin
      if (!master_driving) violation($sformatf("bit %0d not driven by the master", bit_index));
      if (bit_index > 0 && last_change > last_fall + 1000)
        violation($sformatf("master changed MDIO %0.1f ns after MDC fell", (last_change - last_fall) / 1000.0));
      if ($realtime - last_change < SETUP)
        violation($sformatf("bit %0d set up %0.1f ns before MDC rose", bit_index, ($realtime - last_change) / 1000.0));
    end else if (master_driving) begin
      violation($sformatf("master drives bit %0d of a read", bit_index));
    end

    if (bit_index < 32 && value !== 1'b1) violation($sformatf("preamble bit %0d is %b", bit_index, value));
    if (bit_index == 32 && value !== 1'b0) violation("start bit 32 is not 0");
    if (bit_index == 33 && value !== 1'b1) violation("start bit 33 is not 1");
    if (bit_index == 35) begin
      reading = frame_bits[29:28] == 2'b10;
      if (frame_bits[29:28] != 2'b10 && frame_bits[29:28] != 2'b01)
        violation($sformatf("operation %b is neither read nor write", frame_bits[29:28]));
    end
    if (bit_index == 45) slot = slot_of(frame_bits[27:23]);
    if (!reading && bit_index == 46 && value !== 1'b1) violation("turnaround bit 46 of a write is not 1");
    if (!reading && bit_index == 47 && value !== 1'b0) violation("turnaround bit 47 of a write is not 0");
    if (reading && bit_index == 46 && value !== 1'b1) violation("MDIO not released for bit 46 of a read");

    // answer a read, turnaround 0 first, then the data from bit 15
    if (reading && slot >= 0 && bit_index >= 46) begin
      answer = registers[slot][frame_bits[22:18]];
      if (bit_index == 63) respond(1'b0, 1'b0);
      else respond(1'b1, bit_index == 46 ? 1'b0 : answer[15 - (bit_index - 47)]);
    end
  endtask

  task automatic respond(input bit enable, input logic value);
    fork
      begin
        #(RESPONSE_DELAY);
        drive_value = value;
        drive = enable;
      end
    join_none
  endtask

  function automatic void end_frame();
    in_frame = 1'b0;
    frames++;
    last_read = reading;
    last_phy = frame_bits[27:23];
    last_register = frame_bits[22:18];
    last_data = frame_bits[15:0];
    last_answered = slot >= 0;
    if (!reading && slot >= 0) registers[slot][last_register] = last_data;
  endfunction

  // figures for the testbench: 0 frames, 1 violations, 2 the last frame as {answered, read, PHY,
  // register, data}, 3 register ARGUMENT = {PHY, register} or -1 without that PHY, 4 to 9 the
  // shortest and longest MDC high, MDC low and first-bit lead in ps, -1 before the first frame
  function automatic int report(input int what, input int argument);
    case (what)
      0: return frames;
      1: return violations;
      2: return int'({last_answered, last_read, last_phy, last_register, last_data});
      3: return slot_of(5'(argument >> 5)) < 0 ? -1 : int'(registers[slot_of(5'(argument >> 5))][5'(argument)]);
      4: return frames == 0 ? -1 : int'(high_min);
      5: return frames == 0 ? -1 : int'(high_max);
      6: return frames == 0 ? -1 : int'(low_min);
      7: return frames == 0 ? -1 : int'(low_max);
      8: return frames == 0 ? -1 : int'(lead_min);
      9: return frames == 0 ? -1 : int'(lead_max);
      default: return -2;
    endcase
  endfunction

endmodule
