4f9b0d9251ff02dd45a44a767f27d78b4ef68d8a965d46c02dfe415c4cc6ace3  final.odb
322a35b83dbab111e6bc904048ae0500783af1d80668ee164bbe01f6aac1d3ff  final.gds
