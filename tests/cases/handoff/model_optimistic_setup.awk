# Timing model with ref_data[3]'s rising setup constraint 5 ps too small
/^ *pin\("/ { pin = $0 }
/timing_type : / { type = $3 }
/rise_constraint/ { table = "rise" }
/fall_constraint/ { table = "fall" }
pin ~ /"ref_data\[3\]"/ && type == "setup_rising;" && table == "rise" && /values\("/ {
  match($0, /values\("[^"]*"/)
  value = substr($0, RSTART + 8, RLENGTH - 9)
  sub(/values\("[^"]*"/, sprintf("values(\"%.5f\"", value - 5))
  table = ""
  edited++
}
{ print }
END { if (!edited) exit 1 }
