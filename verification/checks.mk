.PHONY: coverage

# line and branch coverage of the RTL over every run of the testbench, judged by sign-off
coverage:
	signoff run signoff/$(DESIGN).toml --only coverage --out build/coverage
	python3 scripts/coverage_report.py --signoff build/coverage --config signoff/$(DESIGN).toml \
	  --out build/coverage/modules.txt
