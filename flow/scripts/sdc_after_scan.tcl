# CONSTRAINTS ON THE CHAINS
# Each placement step loads the SDC written at the floorplan, before the chains were stitched. The SDC traces
# the chains for the scan ports' clocks and for the scan paths between clock trees, so it is read again here.
read_sdc $::env(TPE_SDC_FILE)
