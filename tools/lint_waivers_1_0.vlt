`verilator_config
// Lint waiver of release 1.0 alone

// The 1.1 copy's lint leaves this file out, and fails if the input falls
// unused again. As in lint_waivers.vlt, -lines holds the waiver to its line.

// Release 1.0 reads no PERR# from its pad: the master does not record PERR# for its own writes (PCI 2.3, 3.7.4.1), fixed in 1.1
lint_off -rule UNUSEDSIGNAL -file "rtl/zillah_core.sv" -lines 38 -match "*pci_perr_n_in*"
