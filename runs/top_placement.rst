Top placement
=============

Run R05 placed the top on its floorplan of 419.63 x 250.29 um (52.3% at the floorplan) with the
eight lanes as abstracts of run R04, the eight SRAMs in their column pairs, and the top's
flops swapped for scan flops. It missed core_clk by -98.4 ps (TNS -20.4 ns over 787 endpoints),
against a target of no worse than -47 ps. tx_clk (+245 ps), rx_clk (+489 ps), cfg_clk (+420 ps)
and hold (+46 ps) were met.

Every failing path started at the input ports ``tx_flit_valid`` (783 endpoints) or
``tx_flit_last`` (4). Within the 470 ps input budget these ports fanned out through the framer's
ready logic to the enables of about 1,000 flops of its flit buffer, which needs a buffer tree of
its own. The fault was in the RTL, so the fix went there: the flit inputs now go into a plain
input register, each port driving one flop, and the framer's ready keeps a free entry for the
half that may sit in that register. Trial synthesis of the framer alone went from -88.7 ps to met,
with the port paths at +418 ps, and the bench showed no change in latency or rate.

An earlier placement with older RTL also failed in the deskew release's count check, in the
receive CRC and in the transmit CRC fold. Those paths were fixed in the RTL before this run and
did not fail here.
