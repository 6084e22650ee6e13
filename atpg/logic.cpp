// Three-valued logic

#include "logic.hpp"

#include <stdexcept>

namespace atpg {

Function::Function(std::string name, int inputs, const std::vector<std::string>& program)
    : name_(std::move(name)), inputs_(inputs) {
    if (inputs > 6) throw std::runtime_error("function " + name_ + " has more than six inputs");
    int depth = 0;
    int deepest = 0;
    for (const std::string& token : program) {
        Instruction instruction{Operation::Input, 0};
        if (token.size() > 1 && token[0] == 'i') {
            int index = std::stoi(token.substr(1));
            if (index < 0 || index >= inputs) throw std::runtime_error("function " + name_ + " reads input " + token);
            instruction = {Operation::Input, static_cast<uint8_t>(index)};
            ++depth;
        } else if (token == "0") {
            instruction = {Operation::PushZero, 0};
            ++depth;
        } else if (token == "1") {
            instruction = {Operation::PushOne, 0};
            ++depth;
        } else if (token == "!") {
            instruction = {Operation::Not, 0};
            if (depth < 1) throw std::runtime_error("function " + name_ + " underflows");
        } else if (token == "&" || token == "|" || token == "^") {
            instruction = {token == "&" ? Operation::And : token == "|" ? Operation::Or : Operation::Xor, 0};
            if (depth < 2) throw std::runtime_error("function " + name_ + " underflows");
            --depth;
        } else {
            throw std::runtime_error("function " + name_ + " has token '" + token + "'");
        }
        deepest = std::max(deepest, depth);
        program_.push_back(instruction);
    }
    if (depth != 1 || deepest > 16) throw std::runtime_error("function " + name_ + " is not a single expression");
    buffer_ = program_.size() == 1 && program_[0].operation == Operation::Input;

    // Build the scalar table from the word program so that both agree on every unknown
    int entries = 1;
    for (int i = 0; i < inputs; ++i) entries *= 3;
    table_.resize(entries);
    Word3 values[6];
    for (int entry = 0; entry < entries; ++entry) {
        int code = entry;
        for (int i = 0; i < inputs; ++i) {
            values[i] = word_constant(static_cast<uint8_t>(code % 3));
            code /= 3;
        }
        table_[entry] = word_bit(evaluate(values), 0);
    }
    for (uint32_t vector = 0; vector < (1u << inputs); ++vector) {
        for (int i = 0; i < inputs; ++i) values[i] = word_constant((vector >> i) & 1);
        if (word_bit(evaluate(values), 0) == One) truth_ |= 1ULL << vector;
    }
}

Word3 Function::evaluate(const Word3* values) const {
    Word3 stack[16];
    int top = 0;
    for (const Instruction& instruction : program_) {
        switch (instruction.operation) {
            case Operation::Input: stack[top++] = values[instruction.input]; break;
            case Operation::PushZero: stack[top++] = word_constant(Zero); break;
            case Operation::PushOne: stack[top++] = word_constant(One); break;
            case Operation::Not: stack[top - 1] = word_not(stack[top - 1]); break;
            case Operation::And: --top; stack[top - 1] = word_and(stack[top - 1], stack[top]); break;
            case Operation::Or: --top; stack[top - 1] = word_or(stack[top - 1], stack[top]); break;
            case Operation::Xor: --top; stack[top - 1] = word_xor(stack[top - 1], stack[top]); break;
        }
    }
    return stack[0];
}

uint8_t Function::evaluate(const uint8_t* values) const {
    int code = 0;
    for (int i = inputs_ - 1; i >= 0; --i) code = code * 3 + values[i];
    return table_[code];
}

}  // namespace atpg
