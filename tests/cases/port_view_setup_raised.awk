# Top view with the setup of rec0_valid raised to 500 ps at zero transitions:
# the first value of the first table after its setup arc's type
index($0, "pin(\"rec0_valid\")") { inside = 1 }
inside && /timing_type : setup_rising;/ { setup = 1 }
setup && /values\("/ { sub(/values\("[^,"]*/, "values(\"500"); setup = 0; inside = 0 }
{ print }
