# Settings without the planned utilization.
set settings_lines [lsearch -all -inline -not -regexp $settings_lines {^\s*set\s+planned_utilization\s}]
