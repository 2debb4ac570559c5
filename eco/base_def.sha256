5e2e76d303984075d6c05eedbeba48c1bb1440f2acc9a1ba06e5872723e4eaa3  build/dcu/final/dcu.def
