include = "signoff/earwig_vpf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/earwig_vpf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/earwig_vpf/base/6_final.odb"
gds = "build/flow/results/asap7/earwig_vpf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/earwig_vpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/earwig_vpf_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]
