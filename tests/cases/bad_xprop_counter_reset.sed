# atu_ring_node.sv with the counters cleared only by MODE, not by the core reset
s/if (rst | mode\[5\]) begin/if (mode[5]) begin/
