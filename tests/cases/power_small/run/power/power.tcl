set ::so::libs [list "tests/cases/power_small/cells.lib"]
