{
  "name": "rx_ctl_polarity",
  "type": "sg13g2_inv_1",
  "inputs": {"A": "hold27050/X"},
  "loads": ["hold26793/A"],
  "output_net": "eco_rx_ctl_inverted",
  "top_layer": "Metal4",
  "threads": 4,
  "scratch": "build/rehearsal/spare_route"
}
