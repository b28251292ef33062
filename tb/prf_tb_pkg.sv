// Testbench types and random source
package prf_tb_pkg;

  localparam int NREQ = 6;
  localparam int NWB = 2;
  localparam int NMASK = 2;
  localparam int NTAGS = 128;
  localparam int VW = 512;
  localparam int MW = 64;

  // Inputs of one core cycle, as driven on the pins
  typedef struct packed {
    bit [NREQ-1:0]           req_valid;
    bit [NREQ-1:0][6:0]      req_tag;
    bit [NREQ-1:0][3:0]      req_age;
    bit [NMASK-1:0]          mask_req_valid;
    bit [NMASK-1:0][6:0]     mask_req_tag;
    bit [NWB-1:0]            wb_valid;
    bit [NWB-1:0][6:0]       wb_tag;
    bit [NWB-1:0][VW-1:0]    wb_data;
    bit                      mask_wb_valid;
    bit [6:0]                mask_wb_tag;
    bit [MW-1:0]             mask_wb_data;
  } prf_stim_t;

  // Outputs of one core cycle, as sampled before the next edge
  typedef struct packed {
    logic                    ready;
    logic [NREQ-1:0]         replay;
    logic [NMASK-1:0]        mask_replay;
    logic [NREQ-1:0][VW-1:0] opnd;
    logic [NMASK-1:0][MW-1:0] mask_opnd;
  } prf_obs_t;

  // Replay outcome expected for the requests of one cycle
  typedef enum int {
    REPLAY_NONE,
    REPLAY_ALL,
    REPLAY_EITHER
  } replay_mode_e;

  // Fate of the write-backs of one cycle
  typedef enum int {
    WB_KEEP,
    WB_DROP,
    WB_EITHER
  } wb_mode_e;

  // Faults that the fault bench plants inside the design. That bench is a wrapper around
  // this one, kept out of sign-off's bench because it reaches inside the design. A slice
  // fault is in an SRAM of slice 0 (4b + 2c + h for bank b, copy c, half h), a mask fault
  // in mask copy c. A coupling fault sets the victim bit when the same bit of the aggressor
  // row is written from 0 to 1.
  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_COUPLING
  } fault_kind_e;

  typedef struct {
    fault_kind_e kind;
    int          sram;
    int          row;
    int          aggressor;
    int          bit_index;
    bit          value;
  } fault_t;

  bit            fault_bench_present = 1'b0;
  fault_t        slice_fault = '{FAULT_NONE, 0, 0, 0, 0, 1'b0};
  fault_t        mask_fault = '{FAULT_NONE, 0, 0, 0, 0, 1'b0};

  // Counter load by the fault bench: forced in the cycle after the request, released in the next
  bit            counter_load_request = 1'b0;
  int            counter_load_index = 0;
  bit [31:0]     counter_load_value = '0;

  // Register map
  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CONFIG = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_ERROR = 12'h00C;
  localparam bit [11:0] A_CNT_REPLAY = 12'h010;
  localparam bit [11:0] A_CNT_CONFLICT = 12'h014;
  localparam bit [11:0] A_CNT_WB_CONFLICT = 12'h018;
  localparam bit [11:0] A_CNT_WB_DROP = 12'h01C;
  localparam bit [11:0] A_BIST_CTRL = 12'h020;
  localparam bit [11:0] A_BIST_STATUS = 12'h024;
  localparam bit [31:0] ID_VALUE = 32'h5052_4601;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // splitmix64, so that a seed gives the same traffic in every simulator
  class prf_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [63:0] next64();
      bit [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int unsigned below(int unsigned n);
      bit [63:0] r;
      r = next64();
      return int'(r % 64'(n));
    endfunction

    function int range(int lo, int hi);
      return lo + int'(below(int'(hi - lo + 1)));
    endfunction

    // True with probability percent/100
    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function bit [VW-1:0] vec();
      bit [VW-1:0] v;
      for (int k = 0; k < VW / 64; k++)
        v[64*k +: 64] = next64();
      return v;
    endfunction
  endclass

endpackage
