# IR-drop reports and maps of both levels

IR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3

# Sign-off folders of both levels, by default those of record
IR_TILE ?= $(IR_ROOT)/build/signoff/mxu_tile
IR_CLUSTER ?= $(IR_ROOT)/build/signoff/mxu_cluster
IR_OUT ?= $(IR_ROOT)/build/ir
IR_IMAGES ?= $(IR_ROOT)/doc/images

.PHONY: ir-maps

# A missing or unreadable input must fail. With one line of the tile's
# voltage map cut short, the run ends in "FAIL ir_maps: cannot parse
# .../VDD.voltage.csv line 3: 2 fields" and exit 1:
#   mkdir -p build/ir_bad && cp -rs $PWD/build/signoff/mxu_tile build/ir_bad/
#   rm build/ir_bad/mxu_tile/ir/VDD.voltage.csv
#   sed '3s/,M1,.*//' build/signoff/mxu_tile/ir/VDD.voltage.csv > build/ir_bad/mxu_tile/ir/VDD.voltage.csv
#   make ir-maps IR_TILE=build/ir_bad/mxu_tile IR_OUT=build/ir_bad/out IR_IMAGES=
ir-maps:
	cd $(IR_ROOT) && $(PYTHON) scripts/ir/ir_maps.py --tile $(IR_TILE) --cluster $(IR_CLUSTER) \
		--out $(IR_OUT) $(if $(IR_IMAGES),--images $(IR_IMAGES)) --sram-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
