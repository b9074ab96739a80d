// ----------------------------------------------------------------------
// jma_result_capture.sv   Per-bin result buffers and port reads
// ----------------------------------------------------------------------

module jma_result_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        bin_valid,
  input  logic [5:0]  bin_f,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [63:0] word0,
  input  logic [63:0] word1,
  input  logic        pass_capture,
  input  logic        pass_buffer,
  output logic        cap_done,
  output logic        cap_done_buffer,
  input  logic        res_rd_req,
  input  logic [7:0]  res_rd_addr,
  input  logic        res_rd_abort,
  output logic        res_rd_ack,
  output logic [63:0] res_rd_data
);

  // ----------------------------------------------------------------------
  // Capture writer
  // ----------------------------------------------------------------------

  logic        pass_active;
  logic        pass_active_buffer;
  logic        bin_capture;
  logic        bin_buffer;
  logic        write_valid;
  logic        write_last;
  logic [6:0]  write_addr;
  logic [63:0] write_word0;
  logic [63:0] write_word1;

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

  // Write stage beside the macros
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
      write_addr  <= {bin_buffer, bin_f};
      write_word0 <= word0;
      write_word1 <= word1;
    end
  end

  // Done after the last write
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_done        <= 1'b0;
      cap_done_buffer <= 1'b0;
    end else begin
      cap_done <= write_valid & write_last;
      if (write_valid & write_last) begin
        cap_done_buffer <= write_addr[6];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Port reads
  // ----------------------------------------------------------------------

  logic read_start;
  logic read_sram;

  // A read takes a cycle in which neither macro is written, which is at
  // most one burst of 64 bins away because captures never run back to back.
  assign read_start = res_rd_req & ~res_rd_abort & ~res_rd_ack & ~write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_rd_ack <= 1'b0;
    end else begin
      res_rd_ack <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_sram <= res_rd_addr[0];
    end
  end

  // ----------------------------------------------------------------------
  // Result macros
  // ----------------------------------------------------------------------

  logic        sram0_ce;
  logic        sram1_ce;
  logic [6:0]  sram_addr;
  logic [63:0] sram0_rdata;
  logic [63:0] sram1_rdata;

  assign sram0_ce  = write_valid | (read_start & ~res_rd_addr[0]);
  assign sram1_ce  = write_valid | (read_start & res_rd_addr[0]);
  assign sram_addr = write_valid ? write_addr : res_rd_addr[7:1];

  jma_sram_res u_sram_res0 (
    .clk   (clk),
    .ce    (sram0_ce),
    .we    (write_valid),
    .addr  (sram_addr),
    .wdata (write_word0),
    .rdata (sram0_rdata)
  );

  jma_sram_res u_sram_res1 (
    .clk   (clk),
    .ce    (sram1_ce),
    .we    (write_valid),
    .addr  (sram_addr),
    .wdata (write_word1),
    .rdata (sram1_rdata)
  );

  assign res_rd_data = read_sram ? sram1_rdata : sram0_rdata;

endmodule
