# Release 2.1: the 1.2 GHz grade with spare cells
# Release 2.1 runs the grade's targets in a build folder of its own, with its own settings, stitch stage and views,
# so that the builds of releases 1.0, 1.1 and 2.0 stay as released. make r21-TARGET runs g2-TARGET so.

R21_BUILD := build/2v1
R21_VARS := G2_BUILD=$(R21_BUILD) G2_CONFIG=flow/2v1/config.mk \
	G2_SETTINGS_FILES='flow/config.mk flow/1g2/config.mk flow/2v1/config.mk' \
	G2_STITCH_FILES='flow/2v1/stitch.tcl flow/2v1/spares.tcl' G2_COMMITTED_VIEWS=views/2.1 G2_DESIGN=flow/2v1/design.json \
	G2_CHAIN_SPARES='spare_*'

r21-%:
	$(MAKE) --no-print-directory g2-$* $(R21_VARS)

# Stitch report of the first global placement
.PHONY: r21-scan-chains
r21-scan-chains:
	$(MAKE) --no-print-directory $(R21_BUILD)/scan_chains.txt $(R21_VARS)
