# Hand-off tables, routing report and pictures

HANDOFF_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# Inputs and outputs
# Inputs come from HANDOFF_FLOW, a copy of the flow's build folder, or one by one from the command line
# (make pin-order PINS_DEF=OTHER.def). Only the flow's own results are built first.
HANDOFF_FLOW ?= $(FLOW_BUILD)
PINS_DEF ?= $(HANDOFF_FLOW)/xcor_final.def
PINS_CSV ?= $(VIEW_DIR)/xcor_pins.csv
CHAIN_NETLIST ?= $(HANDOFF_FLOW)/xcor_final.v
CHAIN_REPORT ?= $(HANDOFF_FLOW)/scan_chains.txt
CHAIN_FILE ?= $(VIEW_DIR)/xcor_scan_chains.txt
ROUTE_DEF ?= $(HANDOFF_FLOW)/xcor_final.def
ROUTE_REPORT ?= build/report/route_usage.txt
PICTURE_DEF ?= $(HANDOFF_FLOW)/xcor_final.def
PICTURE_PNG ?= doc/images/layout.png
DENSITY_PNG ?= doc/images/density.png
CONGESTION_DEF ?= $(ORFS_RESULTS)/5_1_grt.def
CONGESTION_SDC ?= $(basename $(CONGESTION_DEF)).sdc
CONGESTION_CONFIG ?= flow/config.mk
CONGESTION_PNG ?= doc/images/congestion.png

.PHONY: pin-order scan-chain-file route-usage pictures congestion-picture

# Pin order table and edge check
pin-order: $(filter $(FINAL_DEF),$(PINS_DEF))
	PINS_DEF=$(PINS_DEF) PINS_CSV=$(PINS_CSV) PLATFORM_DIR=$(HANDOFF_PLATFORM) \
		$(CHECK_LAYOUT) scripts/pin_order.tcl

# Scan chains traced through the final netlist and compared with the stitch report
scan-chain-file: $(filter $(FINAL_NETLIST),$(CHAIN_NETLIST))
	CHAIN_NETLIST=$(CHAIN_NETLIST) CHAIN_REPORT=$(CHAIN_REPORT) CHAIN_FILE=$(CHAIN_FILE) CHAIN_SPARES='$(CHAIN_SPARES)' \
		PLATFORM_DIR=$(HANDOFF_PLATFORM) python3 scripts/scan_chain_file.py

# Upper layers by region, the M7 reservation and the routes of the port and table groups
route-usage: $(filter $(FINAL_DEF),$(ROUTE_DEF))
	ROUTE_DEF=$(ROUTE_DEF) ROUTE_REPORT=$(ROUTE_REPORT) FLOW_CONFIG=flow/config.mk \
		PLATFORM_DIR=$(HANDOFF_PLATFORM) $(CHECK_LAYOUT) scripts/route_usage.tcl

# Layout and placement density pictures
pictures: $(filter $(FINAL_DEF),$(PICTURE_DEF))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) \
		PLATFORM_DIR=$(HANDOFF_PLATFORM) $(CHECK_LAYOUT) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) DENSITY_PNG=$(DENSITY_PNG) \
		PLATFORM_DIR=$(HANDOFF_PLATFORM) $(CHECK_LAYOUT) scripts/density_picture.tcl

# Routing congestion of the global route, rerouted with the flow's layer settings
# The DEF of the global route stage is read as written, with the constraints beside it.
congestion-picture:
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(CONGESTION_DEF) CONGESTION_SDC=$(CONGESTION_SDC) \
		CONGESTION_PNG=$(CONGESTION_PNG) FLOW_CONFIG='$(CONGESTION_CONFIG)' \
		PLATFORM_DIR=$(HANDOFF_PLATFORM) $(CHECK_LAYOUT) scripts/congestion_picture.tcl

# Committed hand-off views
# The text views of the final design are kept under views/, and the sign-off run compares them with a rebuild.
# The netlist, SPEF and GDS stay in the build folder, and the release notes give their checksums.
HANDOFF_VIEWS := xcor.lef xcor_slow.lib xcor_fast.lib xcor_func.sdc xcor_mbist.sdc xcor_shift.sdc xcor_pins.csv xcor_scan_chains.txt

.PHONY: handoff-views
handoff-views: views pin-order scan-chain-file
	@mkdir -p views
	cp $(HANDOFF_VIEWS:%=$(VIEW_DIR)/%) views/
	@cd $(VIEW_DIR) && sha256sum xcor.gds xcor.v xcor_slow.spef xcor_fast.spef $(HANDOFF_VIEWS)
