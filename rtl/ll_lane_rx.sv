// Lane receiver

module ll_lane_rx
  import ll_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_os,
  output logic        wr_valid,
  output logic [63:0] wr_word,
  output logic        wr_marker
);

  logic        in_valid;
  logic        in_os;
  logic [63:0] in_data;

  logic        low_ends_set;
  logic        high_ends_set;
  logic        data_word;
  logic        set_word;

  logic        residue_valid;
  logic        residue_marker;
  logic [31:0] residue;
  logic        marker_pending;

  // capture the PHY word
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
    in_os <= rx_os;
    in_data <= rx_data;
  end

  // classify the word
  assign low_ends_set = in_data[7:0] == SKP_END_SYMBOL;
  assign high_ends_set = in_data[39:32] == SKP_END_SYMBOL;
  assign data_word = in_valid & ~in_os;
  assign set_word = in_valid & in_os;

  // drop groups and keep the half-word residue
  // A set always starts at a word boundary, so a residue still held when one
  // starts cannot complete a word before it and is dropped with the set.
  always_ff @(posedge clk) begin
    if (reset) begin
      residue_valid <= 1'b0;
      residue_marker <= 1'b0;
      marker_pending <= 1'b0;
    end else if (set_word) begin
      residue_valid <= low_ends_set;
      residue_marker <= low_ends_set;
      marker_pending <= high_ends_set & ~low_ends_set;
    end else if (data_word) begin
      residue_marker <= 1'b0;
      if (!residue_valid) begin
        marker_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      residue <= in_data[63:32];
    end
  end

  // re-pack into whole words
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
      wr_marker <= 1'b0;
    end else begin
      wr_valid <= data_word;
      if (data_word) begin
        wr_marker <= residue_valid ? residue_marker : marker_pending;
      end
    end
  end

  // The word is read only with wr_valid, so it loads in every cycle.
  always_ff @(posedge clk) begin
    if (residue_valid) begin
      wr_word <= {in_data[31:0], residue};
    end else begin
      wr_word <= in_data;
    end
  end

endmodule
