First synthesis (synth-1, synth-2)
==================================

The slice synthesized to 12,664 cells with 2,171 registers at eight length decoders, and 12,555 cells with
2,114 registers once the project's synthesis script kept the register names. The plan expected 22,000. At four
decoders the slice would be smaller still and further from the estimate, and the walk table would move to A6,
which breaks the 10-cycle latency, so eight decoders stay. The top's own logic came to 18,393 cells with 5,883
registers against an estimate of 12,000: the spill FIFO, the pack stage with eight Hsiao encoders and the fetch
response registers are most of it. Both stay below their ceilings (44,000 and 24,000). The slice outline was
derived from the first count at 54% starting utilization (doc/floorplan.rst): 48.87 by 97.74 um.

====================== ========= ========= ===========
level                  cells     registers area (um2)
====================== ========= ========= ===========
pdu_slice (synth-2)    12,555    2,114     2,655
conduit_pdu (synth-2)  18,393    5,883     3,068
====================== ========= ========= ===========
