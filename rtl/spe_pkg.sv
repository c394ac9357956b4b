// ---------------------------------------------------------------------------
// spe_pkg.sv  Shared types of the plasticity engine
// ---------------------------------------------------------------------------

package spe_pkg;

  // Broadcast bus from the BIST controller to every memory collar
  typedef struct packed {
    logic       run;
    logic       clear;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       wbit;
    logic       check;
    logic       rbit;
  } bist_bus_t;

endpackage
