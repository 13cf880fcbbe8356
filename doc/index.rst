==========================
etrog-hitbuf documentation
==========================

etrog-hitbuf is the hit-attribute and committed-hit buffer of a GPU ray
traversal unit, built in ASAP7 for 1.067 GHz. Its documents are:

- ``spec.rst``, the specification: function, structure, timing plan and
  floorplan.
- ``interface.rst``, what is seen at the ports and registers, with the outcome
  wherever requests meet.
- ``design_review.rst``, the findings of the plan's review, their fixes and
  the runs that cover them.
- ``integration.rst``, notes for placing the block in a shader core.
- ``release_notes.rst``, release 1.0: the verdicts of one clean sign-off run,
  the open rows and how to rebuild.
