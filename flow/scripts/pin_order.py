#!/usr/bin/env python3
import sys


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def byte_lanes(data, strobe):
    pins = []
    for lane in range(64):
        pins += [f"{data}[{8 * lane + bit}]" for bit in range(8)]
        pins.append(f"{strobe}[{lane}]")
    return pins


def west_edge():
    pins = byte_lanes("ing_tdata", "ing_tkeep")
    pins += bus("ing_tuser", 48)
    pins += ["ing_tvalid", "ing_tready", "ing_tlast"]
    pins += ["core_clk", "core_rst_n"]
    pins += byte_lanes("dma_wdata", "dma_wstrb")
    pins += ["dma_wlast", "dma_wvalid", "dma_wready"]
    pins += ["dma_awvalid", "dma_awready"]
    pins += bus("dma_awaddr", 64) + bus("dma_awlen", 8) + bus("dma_awsize", 3) + bus("dma_awburst", 2)
    pins += ["dma_bvalid", "dma_bready"] + bus("dma_bresp", 2)
    return pins


def north_edge():
    pins = ["cpl_valid", "cpl_ready"] + bus("cpl_data", 64)
    pins += ["reg_req", "reg_write"] + bus("reg_addr", 16) + bus("reg_wdata", 32)
    pins += ["reg_ack"] + bus("reg_rdata", 32)
    pins += ["scan_en", "scan_mode"] + bus("scan_in", 16) + bus("scan_out", 16)
    pins += ["mgmt_clk", "mgmt_rst_n", "scan_clk"]
    return pins


def main():
    # the west edge runs north to south, the north edge west to east
    lines = ["# written by flow/scripts/pin_order.py"]
    lines += [f"west {pin}" for pin in west_edge()]
    lines += [f"north {pin}" for pin in north_edge()]
    names = [line.split()[1] for line in lines[1:]]
    if len(names) != len(set(names)):
        sys.exit("pin_order.py: a pin is listed twice")
    out = open(sys.argv[1], "w") if len(sys.argv) > 1 else sys.stdout
    out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
