../../handoff/prf_slice.chains