# UNIT BENCHES
unit:
	@echo "unit benches not yet written"; exit 1

unit-mutants:
	@echo "mutants not yet written"; exit 1

.PHONY: unit unit-mutants
