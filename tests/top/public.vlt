`verilator_config

lint_off -rule TIMESCALEMOD
lint_off -rule PINCONNECTEMPTY
lint_off -rule UNUSEDSIGNAL
lint_off -rule UNUSEDPARAM
lint_off -rule PINMISSING
public_flat_rw -module "tb_top" -var "*"
public_flat_rw -module "board_oscillator" -var "*"
public_flat_rw -module "rgmii_phy" -var "*"
public_flat_rw -module "mdio_phy" -var "*"
public_flat_rw -module "link_array" -var "*"
public_flat_rw -module "qspi_master" -var "*"
public_flat_rw -module "sdram_device" -var "*"
public_flat_rw -module "standin_top" -var "*"
public_flat_rd -module "link_train" -var "state"
public_flat_rd -module "link_framer" -var "flush"
public_flat_rd -module "link_framer" -var "releasing"
public_flat_rd -module "link_framer" -var "read_pointer"
public_flat_rd -module "link_framer" -var "committed"
public_flat_rd -module "link_framer" -var "head"
public_flat_rd -module "link_framer" -var "payload_left"
public_flat_rd -module "link_train" -var "cause"
public_flat_rd -module "tx_scheduler" -var "read_sink"
public_flat_rd -module "clk_rst" -var "domain_request"
