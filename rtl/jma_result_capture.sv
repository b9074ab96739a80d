// ----------------------------------------------------------------------
// jma_result_capture.sv   Per-bin result buffers and port reads
// ----------------------------------------------------------------------

module jma_result_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        bin0_valid,
  input  logic [5:0]  bin0_f,
  input  logic        bin0_first,
  input  logic        bin0_last,
  input  logic [63:0] word0,
  input  logic        pass0_capture,
  input  logic        pass0_buffer,
  input  logic        bin1_valid,
  input  logic [5:0]  bin1_f,
  input  logic        bin1_first,
  input  logic        bin1_last,
  input  logic [63:0] word1,
  input  logic        pass1_capture,
  input  logic        pass1_buffer,
  output logic        cap_done,
  output logic        cap_done_buffer,
  input  logic        res_rd_req,
  input  logic [7:0]  res_rd_addr,
  input  logic        res_rd_abort,
  output logic        res_rd_ack,
  output logic [63:0] res_rd_data
);

  // ----------------------------------------------------------------------
  // Capture writers
  // ----------------------------------------------------------------------

  // Each macro is written from its own result stream, so words of one bin
  // land in different cycles and no stream waits for the other
  logic        write0_valid;
  logic        write0_last;
  logic [6:0]  write0_addr;
  logic [63:0] write0_word;
  logic        write1_valid;
  logic        write1_last;
  logic [6:0]  write1_addr;
  logic [63:0] write1_word;

  jma_capture_writer u_writer0 (
    .clk          (clk),
    .rst          (rst),
    .bin_valid    (bin0_valid),
    .bin_f        (bin0_f),
    .bin_first    (bin0_first),
    .bin_last     (bin0_last),
    .word         (word0),
    .pass_capture (pass0_capture),
    .pass_buffer  (pass0_buffer),
    .write_valid  (write0_valid),
    .write_last   (write0_last),
    .write_addr   (write0_addr),
    .write_word   (write0_word)
  );

  jma_capture_writer u_writer1 (
    .clk          (clk),
    .rst          (rst),
    .bin_valid    (bin1_valid),
    .bin_f        (bin1_f),
    .bin_first    (bin1_first),
    .bin_last     (bin1_last),
    .word         (word1),
    .pass_capture (pass1_capture),
    .pass_buffer  (pass1_buffer),
    .write_valid  (write1_valid),
    .write_last   (write1_last),
    .write_addr   (write1_addr),
    .write_word   (write1_word)
  );

  // Done once both macros hold their last word
  logic done0;
  logic done1;
  logic finish0;
  logic finish1;

  assign finish0 = write0_valid & write0_last;
  assign finish1 = write1_valid & write1_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      done0           <= 1'b0;
      done1           <= 1'b0;
      cap_done        <= 1'b0;
      cap_done_buffer <= 1'b0;
    end else begin
      cap_done <= (done0 | finish0) & (done1 | finish1);
      if ((done0 | finish0) & (done1 | finish1)) begin
        done0 <= 1'b0;
        done1 <= 1'b0;
      end else begin
        done0 <= done0 | finish0;
        done1 <= done1 | finish1;
      end
      if (finish1) begin
        cap_done_buffer <= write1_addr[6];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Port reads
  // ----------------------------------------------------------------------

  logic read_start;
  logic read_sram;

  // A read takes a cycle in which its macro is not written, which is at
  // most one burst of 64 bins away because captures never run back to back.
  assign read_start = res_rd_req & ~res_rd_abort & ~res_rd_ack & ~(res_rd_addr[0] ? write1_valid : write0_valid);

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
  logic [6:0]  sram0_addr;
  logic [6:0]  sram1_addr;
  logic [63:0] sram0_rdata;
  logic [63:0] sram1_rdata;

  assign sram0_ce   = write0_valid | (read_start & ~res_rd_addr[0]);
  assign sram1_ce   = write1_valid | (read_start & res_rd_addr[0]);
  assign sram0_addr = write0_valid ? write0_addr : res_rd_addr[7:1];
  assign sram1_addr = write1_valid ? write1_addr : res_rd_addr[7:1];

  jma_sram_res u_sram_res0 (
    .clk   (clk),
    .ce    (sram0_ce),
    .we    (write0_valid),
    .addr  (sram0_addr),
    .wdata (write0_word),
    .rdata (sram0_rdata)
  );

  jma_sram_res u_sram_res1 (
    .clk   (clk),
    .ce    (sram1_ce),
    .we    (write1_valid),
    .addr  (sram1_addr),
    .wdata (write1_word),
    .rdata (sram1_rdata)
  );

  assign res_rd_data = read_sram ? sram1_rdata : sram0_rdata;

endmodule
