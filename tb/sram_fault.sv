package rar_sram_fault_pkg;

  function automatic bit contains(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // one faulty cell in one SRAM of each kind
  // the instance is found by a part of its path that reads the same in the RTL and in the
  // flat netlists, where the escaped instance names keep the RTL hierarchy as text.
  function automatic bit pick(input string path, output int address, output int bit_index, output bit value);
    address = 0;
    bit_index = 0;
    value = 1'b0;
    if (contains(path, "u_sample_buffer1.macro.")) begin
      address = 167;
      bit_index = 11;
      value = 1'b1;
    end else if (contains(path, "lanes[2].u_state.macro.")) begin
      address = 37;
      bit_index = 50;
      value = 1'b0;
    end else if (contains(path, "u_metric_bank0.macro.")) begin
      address = 301;
      bit_index = 42;
      value = 1'b1;
    end else if (contains(path, "u_message_buffer0.macro.")) begin
      address = 200;
      bit_index = 7;
      value = 1'b0;
    end else begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage

// the planter holds its bit at every falling clock edge once the word has taken more BIST
// writes than +sram_fault_after allows. Five writes are one March C- pass, so with 5 the
// first BIST after power-up is clean and every later one meets the fault.
module rar_sram_fault #(
    parameter int WIDTH = 64,
    parameter int ADDRESS_BITS = 9
) (
    input  wire clk,
    input  wire bist_write,
    input  wire [ADDRESS_BITS-1:0] address,
    output wire stuck,
    output int  word,
    output int  bit_index,
    output bit  value
);

  int clean_writes = -1;
  int writes = 0;
  bit planted = 1'b0;

  initial begin
    if ($value$plusargs("sram_fault_after=%d", clean_writes)
        && rar_sram_fault_pkg::pick($sformatf("%m"), word, bit_index, value)) begin
      planted = 1'b1;
      if (word >= 2 ** ADDRESS_BITS || bit_index >= WIDTH)
        $error("%m: word %0d bit %0d lies outside the SRAM", word, bit_index);
      $display("SRAM fault: %m word %0d bit %0d stuck at %0d after %0d writes", word, bit_index, value,
               clean_writes);
    end
  end

  always @(posedge clk)
    if (planted && bist_write && int'(address) == word)
      writes++;

  assign stuck = planted && writes > clean_writes;

endmodule

module rar_sram_fault_1p #(
    parameter int WIDTH = 64,
    parameter int ADDRESS_BITS = 9
) (
    input wire clk,
    input wire bist_write,
    input wire [ADDRESS_BITS-1:0] address
);

  wire stuck;
  int word;
  int bit_index;
  bit value;

  rar_sram_fault #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS)) planter (.*);

  always @(negedge clk)
    if (stuck)
      SRAM_1P_behavioral_bm_bist.memory[word][bit_index] = value;

endmodule

module rar_sram_fault_2p #(
    parameter int WIDTH = 16,
    parameter int ADDRESS_BITS = 8
) (
    input wire clk,
    input wire bist_write,
    input wire [ADDRESS_BITS-1:0] address
);

  wire stuck;
  int word;
  int bit_index;
  bit value;

  rar_sram_fault #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS)) planter (.*);

  always @(negedge clk)
    if (stuck)
      SRAM_2P_behavioral_bm_bist.mem_arr[word][bit_index] = value;

endmodule

// writes are counted on port A, which is the sample buffers' only write port
bind SRAM_1P_behavioral_bm_bist rar_sram_fault_1p #(
  .WIDTH(P_DATA_WIDTH),
  .ADDRESS_BITS(P_ADDR_WIDTH)
) fault (
  .clk(CLK_MUX),
  .bist_write(A_BIST_EN && MEN_MUX && WEN_MUX),
  .address(ADDR_MUX)
);

bind SRAM_2P_behavioral_bm_bist rar_sram_fault_2p #(
  .WIDTH(P_DATA_WIDTH),
  .ADDRESS_BITS(P_ADDR_WIDTH)
) fault (
  .clk(A_CLK_MUX),
  .bist_write(A_BIST_EN && A_MEN_MUX && A_WEN_MUX),
  .address(A_ADDR_MUX)
);
