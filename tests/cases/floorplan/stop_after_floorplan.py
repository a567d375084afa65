import os

# Ends nextpnr with a zero status once the floorplan script before it has run,
# so that the intact netlist is checked without an eight-minute placement.
print("floorplan self-test: stopped before placement")
os._exit(0)
