[tasks]
prove
cover
fault

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 8
fault: mode prove
fault: depth 8
fault: expect fail

[engines]
smtbmc z3

[script]
prove: read_verilog -formal -sv stats_wrap_formal.sv
cover: read_verilog -formal -sv stats_wrap_formal.sv
fault: read_verilog -formal -sv -DSATURATE stats_wrap_formal.sv
read_slang --top stats stats.sv
prep -top stats_wrap_formal

[files]
stats_wrap_formal.sv
stats.sv
