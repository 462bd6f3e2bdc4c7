# Belfort-RID reference model

import os

# Keep the numerical libraries on one thread, because the model does no BLAS work and their idle threads spin
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")
