# Layout-tool command of the flat timing session

# The layout tool links the tiles' netlists as hierarchy and reads each copy's parasitics with
# read_spef -path. It prints LPN-0068 because no LEF is read, which is expected for timing alone.
FLAT_TIMER = $(PNR)
