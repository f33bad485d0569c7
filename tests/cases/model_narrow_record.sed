# deliberate fault for the model check: record differences saturated at 6,
# narrower than the LLR clip of 7
s/localparam int RECORD_LIMIT = 15;/localparam int RECORD_LIMIT = 6;/
