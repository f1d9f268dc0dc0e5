Placed-design checks on a broken constraint file
================================================

CI holds the placed slice to its constraints with the placed-design check
(``make build/psc_slice/place.checked``), which fails on an unconstrained
endpoint, an illegal cell or macro, a supply pin on no net, and, in the make
step, a constraint that names nothing. To see it fail, the check was run on
the placed slice of commit 10965d7 with a copy of the slice's functional
constraints that drops the input delays of ``read_grant_*`` and misspells
the ports of the insert delays as ``insert_typo*``::

  [WARNING STA-0366] port 'insert_typo*' not found.
  check: FAIL unconstrained endpoints, unclocked registers or loops
  check: 14 macros looked at
  check: 1 failures

The check exited with 1, and the make step's search for STA-0366 in the log
fails on the misspelled name as well. With the committed constraints the same
check passes in CI. The broken copy was made outside the repository and is
not kept.
