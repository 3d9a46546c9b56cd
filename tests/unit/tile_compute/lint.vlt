`verilator_config

// Clock gate cell model holds its enable in a latch
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_L.v"

// Package constants serve other modules of the engine
lint_off -rule UNUSEDPARAM -file "*attn_pkg*.sv"
