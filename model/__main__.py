import os

# one thread a worker, the machine is shared
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

from .rxfec import main  # noqa: E402

raise SystemExit(main())
