# Release 3.0: release 2.1 in a smaller die
# Release 3.0 runs the grade's targets in a build folder of its own, with its own settings, pins and views, so that the
# builds of releases 1.0 to 2.1 stay as released. make r30-TARGET runs g2-TARGET so.

R30_BUILD := build/3v0

# The ECO stage and the final reports read every port budget as sign-off does (flow/3v0/port_budgets.tcl).
# The utilisation check allows the 7 points above the plan's start utilisation (64%) that the floorplan check allows
# the placed design.
R30_VARS := G2_BUILD=$(R30_BUILD) G2_CONFIG=flow/3v0/config.mk \
	G2_SETTINGS_FILES='flow/config.mk flow/1g2/config.mk flow/2v1/config.mk flow/3v0/config.mk' \
	G2_STITCH_FILES='flow/2v1/stitch.tcl flow/2v1/spares.tcl' G2_COMMITTED_VIEWS=views/3.0 G2_DESIGN=flow/3v0/design.json \
	G2_CHAIN_SPARES='spare_*' G2_PIN_FILES='flow/3v0/pins.tcl flow/pins_check.tcl views/2.1/xcor.lef views/2.1/xcor_pins.csv' \
	G2_CHECK_CONFIG='flow/config.mk flow/3v0/config.mk' UTILISATION_LIMIT=71 \
	G2_REPORT_FILES='flow/final_setup.tcl flow/3v0/final_report.tcl flow/3v0/port_budgets.tcl' \
	G2_CTS_FILES='flow/clock_tree.tcl flow/post_cts.tcl flow/1g2/post_cts.tcl flow/3v0/post_cts.tcl' \
	G2_ECO_SCRIPT=flow/3v0/eco.tcl G2_ECO_FILES='flow/3v0/eco.tcl flow/violations.tcl flow/3v0/port_budgets.tcl'

r30-%:
	$(MAKE) --no-print-directory g2-$* $(R30_VARS)

# Stitch report of the first global placement
.PHONY: r30-scan-chains
r30-scan-chains:
	$(MAKE) --no-print-directory $(R30_BUILD)/scan_chains.txt $(R30_VARS)
