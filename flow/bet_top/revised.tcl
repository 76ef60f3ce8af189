set build_dir build/${design}_revised
