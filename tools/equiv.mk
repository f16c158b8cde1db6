# equivalence of a netlist to the RTL: tools/equiv.sh writes the reference and the job, then proves it
EQUIV_RUN = tools/equiv.sh --threads 4 --wall 3600
