package turin_mvdr_tb_pkg;

  // segment and store sizes
  localparam int SAMPLES = 128;
  localparam int ELEMENTS = 32;
  localparam int WEIGHT_LINES = 34;
  localparam int CONFIG_LINES = 34;
  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_BEATS = MAX_SEGMENTS * SAMPLES;

  // limits from the specification
  localparam int SEGMENT_LIMIT = 3544;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 2;
  localparam int READY_AFTER_RESET = 4;
  localparam int STORE_ACCESS_CYCLES = 48;
  localparam int APPLY_SAMPLE_CYCLES = 11;

  // exact timing at the ports
  localparam int SEGMENT_CYCLES = 3472;
  localparam int IDLE_LATENCY = 2083;
  localparam int SECOND_LATENCY = 5427;
  localparam int STREAM_LATENCY = 5433;

  // front-end pace
  localparam int FRONT_END_CYCLES = 5440;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] LOADING = 12'h00C;
  localparam logic [11:0] COMMIT = 12'h010;
  localparam logic [11:0] SEGMENTS = 12'h014;
  localparam logic [11:0] FRAMING_ERRORS = 12'h018;
  localparam logic [11:0] NO_STEERING = 12'h01C;
  localparam logic [11:0] SUBSTITUTES = 12'h020;
  localparam logic [11:0] MATRIX_EXP = 12'h024;
  localparam logic [11:0] COMMITS = 12'h028;
  localparam logic [11:0] WEIGHT_SEQ = 12'h02C;
  localparam logic [11:0] WEIGHT_COMMIT = 12'h030;
  localparam logic [11:0] WEIGHT_EXP01 = 12'h034;
  localparam logic [11:0] WEIGHT_EXP23 = 12'h038;
  localparam logic [11:0] REVISION = 12'h03C;
  localparam logic [11:0] STEER = 12'h100;
  localparam logic [11:0] WEIGHT = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h4D564452;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_1300;

  // STATUS bits
  localparam int VALID0 = 0;
  localparam int VALID1 = 1;
  localparam int PENDING = 2;
  localparam int ACTIVE = 3;
  localparam int BUSY = 4;
  localparam int CORE_RESET = 5;
  localparam int STALL = 6;
  localparam logic [31:0] BANK_BITS = 32'h0000_000F;

  // responses, with two outcomes of the host's own
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;
  localparam int TIMED_OUT = -2;

  // reset domains
  localparam int CORE_DOMAIN = 1;
  localparam int CFG_DOMAIN = 2;
  localparam int BOTH_DOMAINS = 3;

  // cases in tests/cases
  localparam int CASES = 9;
  localparam int WORKLOAD = 0;
  localparam int SPLIT_CARRY = 1;
  localparam int FULL_SCALE = 2;
  localparam int ILL_CONDITIONED = 3;
  localparam int STRONG_NO_LOADING = 4;
  localparam int ZERO_STEERING = 5;
  localparam int RISING_POWER = 6;
  localparam int ALL_ZERO = 7;
  localparam int RECIPROCAL_SWEEP = 8;

  function automatic string case_name(int index);
    case (index)
      WORKLOAD: return "workload";
      SPLIT_CARRY: return "split_carry";
      FULL_SCALE: return "full_scale";
      ILL_CONDITIONED: return "ill_conditioned";
      STRONG_NO_LOADING: return "strong_no_loading";
      ZERO_STEERING: return "zero_steering";
      RISING_POWER: return "rising_power";
      ALL_ZERO: return "all_zero";
      RECIPROCAL_SWEEP: return "reciprocal_sweep";
      default: return "unknown";
    endcase
  endfunction

endpackage
