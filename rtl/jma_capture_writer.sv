// ----------------------------------------------------------------------
// jma_capture_writer.sv   Write stage of one result macro
// ----------------------------------------------------------------------

module jma_capture_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        bin_valid,
  input  logic [5:0]  bin_f,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [63:0] word,
  input  logic        pass_capture,
  input  logic        pass_buffer,
  output logic        write_valid,
  output logic        write_last,
  output logic [6:0]  write_addr,
  output logic [63:0] write_word
);

  logic pass_active;
  logic pass_active_buffer;
  logic bin_capture;
  logic bin_buffer;

  // Descriptor fields are taken with the first bin and held for the pass
  assign bin_capture = bin_valid & (bin_first ? pass_capture : pass_active);
  assign bin_buffer  = bin_first ? pass_buffer : pass_active_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
    end else if (bin_valid & bin_first) begin
      pass_active <= pass_capture;
    end else if (bin_valid & bin_last) begin
      pass_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid & bin_first) begin
      pass_active_buffer <= pass_buffer;
    end
  end

  // Write stage beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      write_valid <= bin_capture;
      write_last  <= bin_capture & bin_last;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_capture) begin
      write_addr <= {bin_buffer, bin_f};
      write_word <= word;
    end
  end

endmodule
