s/ || (|valid) || core_reset;/ || (|valid);/
