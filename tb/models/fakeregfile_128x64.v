// Simulation model of the kit's 128 x 64 register file with one read and one write port.
module fakeregfile_128x64 (
  rclk,
  wclk,
  ren_in,
  raddr_in,
  rdata_out,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input             rclk;
  input             wclk;
  input             ren_in;
  input  [6:0]      raddr_in;
  output reg [63:0] rdata_out;
  input             wen_in;
  input  [6:0]      waddr_in;
  input  [63:0]     wdata_in;
  input  [63:0]     wmask_in;

  reg  [63:0] mem [0:127];
  reg         inject_fault;
  wire [63:0] fault_mask;

  // FAULT INJECTION
  // With +inject_ring_fault, bit 9 of row 5 of the ring of cores 0 to 3 reads
  // as 0 whatever was written, and the other ring stays whole. The ring is
  // found by its instance name, which the RTL and the netlists share.
  initial begin
    inject_fault = $test$plusargs("inject_ring_fault") && is_first_ring($sformatf("%m"));
  end

  function automatic bit is_first_ring(input string name);
    for (int index = 0; index + 11 <= name.len(); index++) begin
      if (name.substr(index, index + 10) == "g_memory[0]") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  assign fault_mask = (inject_fault && raddr_in == 7'd5) ? 64'h200 : 64'h0;

  // READ
  // Sampled before this edge's write lands, so a read of the word being
  // written returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] & ~fault_mask;
    end
  end

  // WRITE
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

endmodule
