# The checks of every configuration of the 2:1 top, with its locked limits
include = ["signoff/isar_echo.limits.toml", "signoff/isar_echo.checks.toml"]
