==========
Hudson-DBC
==========

Hudson-DBC is the digital background calibration block of a dual-channel
8.5 GS/s RF-sampling ADC, built on ASAP7 at 1.0625 GHz. Sixteen lane tiles
turn raw stage codes into calibrated samples, and one estimator keeps
the tables of their 32 residue amplifiers up to date.

- `Specification <specification.rst>`_
- `Sizes, budgets and margins <constraints_budget.rst>`_
- `Tile pipeline <tile.rst>`_
- `Estimator <estimator.rst>`_
- `Ports and registers <interface.rst>`_
- `Timing constraints <constraints.rst>`_
- `Floorplan <floorplan.rst>`_
- `Reference model <model.rst>`_
- `Verification and own checks <verification.rst>`_
- `Integration notes <integration.rst>`_
- `Hand-off report <handoff.rst>`_
- `Release notes <release.rst>`_
- `Design review <design_review.rst>`_
