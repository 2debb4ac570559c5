# PIN LIST
# doc/pins.rst is made by scripts/pin_list.py from the released final DEF and the pin table of the interface document.
PIN_DEF ?= build/dcu/final/dcu.def
PIN_LIST := doc/pins.rst

.PHONY: pin-list pin-list-current

pin-list:
	python3 scripts/pin_list.py $(PIN_DEF) --out $(PIN_LIST)

# The committed pin list must be what the script writes from the DEF now.
pin-list-current:
	@mkdir -p build/docs
	python3 scripts/pin_list.py $(PIN_DEF) --out build/docs/pins.rst
	diff build/docs/pins.rst $(PIN_LIST)
