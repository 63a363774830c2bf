// ============================================================================
// lockstep.f : simulator options of the gating lockstep check
// ============================================================================

// four threads, and cell models without delays or timing checks
--threads 4
--build-threads 4
-nospecify
