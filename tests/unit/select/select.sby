[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 12
timeout @BUDGET@

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read -formal top_ahb.sv
read -formal select_check.sv
prep -top select_check

[files]
@RTL@/top_ahb.sv
@CHECK@
