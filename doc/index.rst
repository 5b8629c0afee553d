===================
Oxbow-PLB Documents
===================

The documents of the block are listed below.

- Oxbow-PLB Specification: function, units, pipeline, memories, ordering rules, clocks, scan, floorplan, clock tree and power grid, with the derivation of the main sizes and margins and the state of the design at RTL freeze.
- Oxbow-PLB Interface: ports, records, registers, resets and the outcome of every request that can meet another.
- Oxbow-PLB Design Review: the findings of the plan review, their fixes and the runs that cover them.
- Oxbow-PLB Protocol Model Check: the models of the list-write and read ordering and what they found.
- Oxbow-PLB Integration Notes: the delivered views, pins by edge with their budgets, measured clock arrival, resets, supply and bumps, scan chains, metal stack, keep-outs and known limits.
- Oxbow-PLB Hand-off Views: which view file is which, how the views are built and checked, and which of their figures are estimates.

The records of the synthesis, layout and sign-off runs are kept in runs/.
