# CLOCK SWITCH SIMULATOR
# Four-state simulation with the cell models' timing blocks off, so every cell is zero-delay.
POPPY ?= poppy
CLOCK_SWITCH_JOBS ?= 4
CLOCK_SWITCH_SIM ?= $(POPPY) sim --threads $(CLOCK_SWITCH_JOBS) -nospecify --top clock_switch_tb

# NETLISTS FROM THE LAYOUT
# build/clock_switch/netlists/LEVEL/STAGE.v from build/LEVEL/STAGE.odb, without the physical
# cells, which have no simulation model:
#   make clock-switch CLOCK_SWITCH_TOP=build/clock_switch/netlists/top/3_place.v
LAYPNR ?= laypnr

build/clock_switch/netlists/%.v: build/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@DATABASE=$< NETLIST=$@ $(LAYPNR) -no_init -exit scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 \
		|| { tail -n 20 $(@:.v=.log); exit 1; }
	@test -s $@ || { echo "no netlist written from $<"; exit 1; }
