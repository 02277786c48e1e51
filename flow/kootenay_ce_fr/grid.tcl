# Top power grid of the derivative, by the script of release 1.5
#
# The bump points of this outline go to reports/bumps.toml, whence the
# derivative's sign-off configuration takes its supply feeds.

source [file join [file dirname [info script]] .. kootenay_ce grid.tcl]
