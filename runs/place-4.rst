place-4: a chain of rebuffer cells on the worst path
====================================================

The frozen RTL (c448a72) was placed with the flow of that commit, which adds
port buffers and the kit's fanout limit of 8 to repair. Placement ended at
-0.452 ns at the slow corner with an ideal clock, against -0.255 ns for
``place-3``::

   endpoint                                    count    wns_ns
   anger_unit.remainder_y[*]_reg/D                 4    -0.452
   flood_ram3.pin_data[*]_reg/D                    6    -0.052

The worst path, from ``anger_unit.divisor[1]_reg`` to
``anger_unit.remainder_y[10]_reg``, ran through 25 ``rebuffer`` cells in
series, each a ``sg13g2_buf_1`` driving the next one and nothing else::

   0.016  0.288  0.333  2.644 ^ anger_unit.n4717/Y (sg13g2_o21ai_1)
   0.005  0.054  0.206  2.850 ^ rebuffer33589/X (sg13g2_buf_1)
   ...
   0.005  0.048  0.109  5.666 ^ rebuffer33564/X (sg13g2_buf_1)

These 3 ns of delay came from ``repair_timing`` itself. Removing every
rebuffer cell that drives or is driven by another one took 92 cells out and
the worst slack from -0.452 to -0.299 ns before any further repair. The flow
now removes such chains after each setup repair (placement, clock tree and
global route) and repairs again without buffering. The run was stopped at
the clock tree, and ``route-2`` followed with the fix.
