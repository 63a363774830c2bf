// ============================================================================
// xcheck.f : simulator options of the reset check
// ============================================================================

// two threads, and cell models without delays or timing checks
--threads 2
--build-threads 2
-nospecify
