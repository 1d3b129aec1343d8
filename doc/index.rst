Maracaibo-HIST documents
========================

* `Specification <spec.rst>`_, with the floorplan, clocking and budgets
* `Interface <interface.rst>`_, the ports and registers and what they show
* `Design review <design_review.rst>`_, the faults found in the architecture
  and what covers them
* `Integration notes <integration.rst>`_, for the team that places the block
* `TAP registers <tap.rst>`_, the instructions, data registers and BIST results
* `Scan chain map <chain_map.rst>`_, generated from the final layouts
* `Pin table <pins.rst>`_, generated from the routed top
