`define CORE_RESET_CYCLES 0
`include "four_state_tb.sv"
