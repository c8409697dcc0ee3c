// Calamine-PEX shared types

package pex_pkg;

  // schedule bus, eastward from pex_sched
  typedef struct packed {
    logic        slot_start;
    logic [6:0]  slot_cycle;
    logic        flush;
    logic [6:0]  tap;
    logic [35:0] coef;
    logic [15:0] floor;
    logic [15:0] carrier;
  } sched_bus_t;

  localparam int SLOT_MIN_CYCLES = 100;
  localparam int SYMBOL_SAMPLES = 270;
  localparam int SYMBOL_SLOTS = 8640;
  localparam int TAP_NONE = 127;

endpackage
