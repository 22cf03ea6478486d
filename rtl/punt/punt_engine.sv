// Punt engine
module punt_engine
  import router_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic frame_valid,
  output logic frame_ready,
  input  punt_request_t frame,
  input  port_t frame_port,

  output logic read_valid,
  input  logic read_ready,
  output cell_t read_cell,
  output logic read_half,
  input  logic read_response_valid,
  input  logic [ROW_BITS-1:0] read_response_data,
  input  logic [3:0] read_response_uncorrectable,

  output logic link_valid,
  input  logic link_ready,
  output cell_t link_cell,
  input  logic link_response_valid,
  input  cell_t link_response_next,

  output logic release_valid,
  input  logic release_ready,
  output cell_t release_head,
  output cell_count_t release_cells,

  output logic charge_return_valid,
  output cell_count_t charge_return_cells,

  output logic store_write,
  output logic [10:0] store_address,
  output logic [31:0] store_data,
  output logic store_frame_done
);

  localparam int ROW_WORDS = ROW_BITS / 32;

  typedef logic [10:0] address_t;
  typedef logic [5:0] row_t;
  typedef logic [8:0] words_t;

  typedef enum logic [1:0] {
    IDLE,
    COPY,
    DESCRIPTOR,
    RELEASE
  } state_t;

  state_t state;
  punt_request_t current;
  port_t current_port;
  address_t base;
  address_t data_address;
  row_t rows;
  row_t next_row;
  words_t words_left;
  logic row_outstanding;
  logic [3:0] row_words;
  logic [2:0] word_index;
  logic [ROW_BITS-1:0] row_data;
  cell_t chain_cell;
  cell_count_t chain_index;
  cell_t next_cell;
  logic next_known;
  logic link_outstanding;
  logic uncorrectable;

  row_t frame_rows;
  words_t frame_words;
  logic can_issue;
  logic copy_done;

  assign frame_ready = state == IDLE;
  assign frame_rows = row_t'((frame.length + 11'd31) >> 5);
  assign frame_words = words_t'((frame.length + 11'd3) >> 2);

  // Ask for a row only after the previous one has arrived. Its response then comes at least
  // nine cycles after the previous one, when the eight store writes of that row are done, so a
  // single row register is enough. A row of a new cell also waits for that cell's link.
  assign can_issue = state == COPY && !row_outstanding && next_row < rows
                     && (next_row[0] || next_row == '0 || next_known);
  assign copy_done = state == COPY && next_row == rows && !row_outstanding && row_words == '0;

  always_ff @(posedge clock) begin
    store_write <= 1'b0;
    store_frame_done <= 1'b0;
    charge_return_valid <= 1'b0;

    if (read_valid && read_ready) read_valid <= 1'b0;
    if (link_valid && link_ready) link_valid <= 1'b0;

    // take the next frame and ask for the head's link if the rows go past it
    if (state == IDLE && frame_valid) begin
      state <= COPY;
      current <= frame;
      current_port <= frame_port;
      rows <= frame_rows;
      words_left <= frame_words;
      next_row <= '0;
      chain_cell <= frame.head;
      chain_index <= '0;
      next_known <= 1'b0;
      uncorrectable <= 1'b0;
      data_address <= base + 1'b1;
      if (frame_rows > row_t'(2)) begin
        link_valid <= 1'b1;
        link_cell <= frame.head;
        link_outstanding <= 1'b1;
      end
    end

    // request the next row, moving to the next cell after every second row
    if (can_issue) begin
      read_valid <= 1'b1;
      read_half <= next_row[0];
      row_outstanding <= 1'b1;
      next_row <= next_row + 1'b1;
      if (next_row[0] || next_row == '0) read_cell <= chain_cell;
      else begin
        read_cell <= next_cell;
        chain_cell <= next_cell;
        chain_index <= chain_index + 1'b1;
        next_known <= 1'b0;
        if (7'(chain_index) * 7'd2 + 7'd4 < 7'(rows)) begin
          link_valid <= 1'b1;
          link_cell <= next_cell;
          link_outstanding <= 1'b1;
        end
      end
    end

    if (link_response_valid) begin
      next_cell <= link_response_next;
      next_known <= 1'b1;
      link_outstanding <= 1'b0;
    end

    // take the row
    if (read_response_valid) begin
      row_data <= read_response_data;
      row_words <= words_left < words_t'(ROW_WORDS) ? 4'(words_left) : 4'(ROW_WORDS);
      word_index <= '0;
      row_outstanding <= 1'b0;
      uncorrectable <= uncorrectable || read_response_uncorrectable != '0;
    end

    // write one word of the row per cycle
    if (row_words != '0) begin
      store_write <= 1'b1;
      store_address <= data_address;
      store_data <= row_data[32*word_index +: 32];
      data_address <= data_address + 1'b1;
      word_index <= word_index + 1'b1;
      row_words <= row_words - 1'b1;
      words_left <= words_left - 1'b1;
    end

    if (copy_done) state <= DESCRIPTOR;

    // write the descriptor last, when the uncorrectable flag is final
    if (state == DESCRIPTOR) begin
      punt_descriptor_t descriptor;
      descriptor = '0;
      descriptor.uncorrectable = uncorrectable;
      descriptor.vlan_tagged = current.vlan_tagged;
      descriptor.punt_class = current.punt_class;
      descriptor.vlan = current.vlan;
      descriptor.port = current_port;
      descriptor.length = current.length;
      store_write <= 1'b1;
      store_frame_done <= 1'b1;
      store_address <= base;
      store_data <= descriptor;
      base <= data_address;
      state <= RELEASE;
      release_valid <= 1'b1;
      release_head <= current.head;
      release_cells <= current.cells;
    end

    // release the chain as one that was never admitted, and return its charge
    if (state == RELEASE && release_ready) begin
      release_valid <= 1'b0;
      charge_return_valid <= 1'b1;
      charge_return_cells <= current.cells;
      state <= IDLE;
    end

    if (reset) begin
      state <= IDLE;
      base <= '0;
      read_valid <= 1'b0;
      link_valid <= 1'b0;
      release_valid <= 1'b0;
      row_outstanding <= 1'b0;
      link_outstanding <= 1'b0;
      row_words <= '0;
      store_write <= 1'b0;
      store_frame_done <= 1'b0;
      charge_return_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clock)
    if (!reset) begin
      if (read_valid && read_ready)
        assert (state == COPY && chain_index < current.cells)
        else $error("punt_engine: read of cell %0d, chain cell %0d of %0d", read_cell, chain_index, current.cells);
      if (read_response_valid)
        assert (row_outstanding && !read_valid && row_words == '0)
        else $error("punt_engine: row response with no read outstanding or %0d words unwritten", row_words);
      if (link_response_valid)
        assert (link_outstanding && !link_valid)
        else $error("punt_engine: link response with no link read outstanding");
      if (release_valid)
        assert (!read_valid && !link_valid && !row_outstanding && !link_outstanding)
        else $error("punt_engine: release of head %0d with a read outstanding", release_head);
      if (store_write && !store_frame_done)
        assert (store_address - base <= address_t'(1 + (FRAME_MAX - FCS_BYTES + 3) / 4))
        else $error("punt_engine: store write at %0d outside the frame at %0d", store_address, base);
    end
`endif

endmodule
