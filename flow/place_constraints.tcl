# The lockup latch comes with the stitch, after the floorplan wrote the
# constraints that every placement step loads, so each step reads the
# project's again for the latch's bound.
read_sdc $::env(FLOW_SDC_FILE)
