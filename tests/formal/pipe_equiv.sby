[tasks]
proof
reach
broken

[options]
proof: mode prove
reach: mode cover
broken: mode bmc
depth 24
multiclock on

[engines]
proof: abc pdr
reach: smtbmc yices
broken: smtbmc yices

[script]
proof: read_slang --top atc_pipe_equiv ICGx1_ASAP7_75t_R.v atc_clock_gate.v atc_pipe.v atc_pipe_reference.v atc_pipe_equiv.sv
reach: read_slang --top atc_pipe_equiv ICGx1_ASAP7_75t_R.v atc_clock_gate.v atc_pipe.v atc_pipe_reference.v atc_pipe_equiv.sv
broken: read_slang -D PIPE_REFERENCE_BROKEN=1 --top atc_pipe_equiv ICGx1_ASAP7_75t_R.v atc_clock_gate.v atc_pipe.v atc_pipe_reference.v atc_pipe_equiv.sv
prep -top atc_pipe_equiv
flatten
opt_clean

[files]
atc_pipe_equiv.sv
atc_pipe_reference.v
../../rtl/atc_pipe.v
../../rtl/atc_clock_gate.v
../models/ICGx1_ASAP7_75t_R.v
