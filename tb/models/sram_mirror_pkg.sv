// ============================================================================
// sram_mirror_pkg.sv : record of writes into the sample macros
// ============================================================================

`timescale 1ns/1ps

package sram_mirror_pkg;

  typedef struct {
    logic [31:0] data;
    realtime     written;
  } word_write_t;

  // Keyed by the macro instance path (%m), then by word address
  word_write_t mirror [string][int];

  function automatic void record(string path, int addr, logic [31:0] data);
    word_write_t entry;
    entry.data    = data;
    entry.written = $realtime;
    mirror[path][addr] = entry;
  endfunction

endpackage
