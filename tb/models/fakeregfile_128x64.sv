// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv : simulation model of the register file macro
// ----------------------------------------------------------------------------
// The injection package shares this file with the model by design.
/* verilator lint_off DECLFILENAME */
package fst_sram_inject;

  typedef struct packed {
    logic        armed;
    logic        stored;
    logic [6:0]  addr;
    logic [63:0] data;
    logic [63:0] flip;
  } entry_t;

  localparam int ENTRIES = 16;

  entry_t entry [ENTRIES];

  // Clear every entry
  function automatic void clear();
    for (int i = 0; i < ENTRIES; i++) entry[i] = '0;
  endfunction

  // Flip bits of the next write of data to addr
  function automatic void arm_write(logic [3:0] slot, logic [6:0] addr, logic [63:0] data,
                                    logic [63:0] flip);
    entry[slot] = '{armed: 1'b1, stored: 1'b0, addr: addr, data: data, flip: flip};
  endfunction

  // Flip bits of a word already stored at addr that holds data
  function automatic void arm_stored(logic [3:0] slot, logic [6:0] addr, logic [63:0] data,
                                     logic [63:0] flip);
    entry[slot] = '{armed: 1'b1, stored: 1'b1, addr: addr, data: data, flip: flip};
  endfunction

endpackage
/* verilator lint_on DECLFILENAME */

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // An entry is disarmed at once, so that no other macro fires it at the same edge
  /* verilator lint_off BLKSEQ */

  // Write port
  always @(posedge wclk) begin
    logic [63:0] word;
    if ($isunknown(wen_in)) begin
      for (int a = 0; a < 128; a++) mem[a] <= 'x;
    end else if (wen_in) begin
      if ($isunknown(waddr_in)) begin
        for (int a = 0; a < 128; a++) mem[a] <= 'x;
      end else begin
        word = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        for (int i = 0; i < fst_sram_inject::ENTRIES; i++) begin
          if (fst_sram_inject::entry[i].armed && !fst_sram_inject::entry[i].stored &&
              fst_sram_inject::entry[i].addr == waddr_in &&
              fst_sram_inject::entry[i].data == wdata_in) begin
            word = word ^ fst_sram_inject::entry[i].flip;
            fst_sram_inject::entry[i].armed = 1'b0;
          end
        end
        mem[waddr_in] <= word;
      end
    end
  end

  // Stored-word injection, then the read port. Both clocks are tied together
  // in the design, so a write at the read edge is seen on the write pins here
  // and makes the read unknown.
  always @(posedge rclk) begin
    logic [63:0] word;
    logic [63:0] flipped [128];
    logic [127:0] touched;
    touched = '0;
    for (int i = 0; i < fst_sram_inject::ENTRIES; i++) begin
      if (fst_sram_inject::entry[i].armed && fst_sram_inject::entry[i].stored &&
          mem[fst_sram_inject::entry[i].addr] === fst_sram_inject::entry[i].data) begin
        flipped[fst_sram_inject::entry[i].addr] = fst_sram_inject::entry[i].data ^
                                                  fst_sram_inject::entry[i].flip;
        touched[fst_sram_inject::entry[i].addr] = 1'b1;
        fst_sram_inject::entry[i].armed = 1'b0;
      end
    end
    for (int a = 0; a < 128; a++) begin
      if (touched[a]) mem[a] <= flipped[a];
    end

    if ($isunknown(ren_in)) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if ($isunknown(raddr_in))        word = 'x;
      else if (touched[raddr_in])      word = flipped[raddr_in];
      else                             word = mem[raddr_in];
      if (wen_in !== 1'b0 && (waddr_in == raddr_in) !== 1'b0) word = 'x;
      rdata_out <= word;
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
