# RING CLOCK SKEW AT THE PINS
# In shift mode one scan clock reaches both clock pins of a tile through the
# engine's two trees, which need not arrive together: ring_clk has come 53 ps
# after clk at SS and 33 ps before it at FF in the engine's layouts so far,
# and flat timing reads the tile's own trees up to about 25 ps further apart
# than the tile does alone. The tile's hold ECO allows ring_clk from 60 ps
# before to 90 ps after clk, so its crossings meet hold across the
# hierarchy. Paths within one clock keep their slack, since the allowance is
# common to both ends.
set_clock_latency -source -early -60 [get_ports ring_clk]
set_clock_latency -source -late 90 [get_ports ring_clk]
